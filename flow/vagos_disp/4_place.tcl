# ============================================================================
# 4_place.tcl
# Top placement: taps, scan, global, stitch, repair, legal
# ============================================================================
source flow/common/flow.tcl
source flow/common/scan_swap.tcl
source flow/common/scan_stitch.tcl

open_stage [file join [flow_env BUILD] 3_pdn.odb]
set reports [file join [flow_env BUILD] reports]

# ============================================================================
# Taps
# ============================================================================
# Taps 50 um apart in a row, offset by 25 um row to row: no cell beyond 25 um of one, under the kit's 30 um
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# ============================================================================
# Scan cells
# ============================================================================
# Synchronisers stay plain: a first stage on a chain would capture an asynchronous level
scan_swap -scan_enable scan_en -exclude {
  u_core_rst_sync.* u_rp_rst_sync.* u_regs.u_req_sync.* u_rp_front.u_done_sync.*
}

# The scan cells are new instances: their supply pins join the rails here
global_connect

# ============================================================================
# Global placement
# ============================================================================
# Signals up to M7; M8 and M9 carry power only
set_routing_layers -signal M2-M7

# The top's cells fill a third of the free area. Packed denser, the dispatch path's wires
# shorten: worst setup at placement was -76, -56, -41 and +7 ps at densities 0.50, 0.65, 0.80
# and 0.85 (4_place.timing.rpt of each trial)
global_placement -timing_driven -density 0.85

# ============================================================================
# Scan chains
# ============================================================================
# Seven chains on core_clk and one on rp_clk, all on VDD; the tiles hold chains 0 to 23. Each ends on
# a flop that reset clears (a FIFO valid bit; a read-data bit of the register port), so scan_out is
# defined from reset on in func and func_swoff
set chain_limit 1600
scan_stitch -scan_enable scan_en \
  -chains {
    {clk    VDD scan_in[24] scan_out[24] u_dispatch.u_fifo.valid_q*}
    {clk    VDD scan_in[25] scan_out[25] u_dispatch.u_fifo.valid_q*}
    {clk    VDD scan_in[26] scan_out[26] u_dispatch.u_fifo.valid_q*}
    {clk    VDD scan_in[27] scan_out[27] u_dispatch.u_fifo.valid_q*}
    {clk    VDD scan_in[28] scan_out[28] u_dispatch.u_fifo.valid_q*}
    {clk    VDD scan_in[29] scan_out[29] u_dispatch.u_fifo.valid_q*}
    {clk    VDD scan_in[30] scan_out[30] u_dispatch.u_fifo.valid_q*}
    {rp_clk VDD scan_in[31] scan_out[31] u_rp_front.rdata_q*}
  } \
  -report [file join $reports 4_place.scan.rpt] \
  -order [file join [flow_env BUILD] 4_place.scan]

# Each chain within the limit
set channel [open [file join $reports 4_place.scan.rpt] r]
foreach line [lrange [split [read $channel] "\n"] 1 end] {
  if {[llength $line] > 4 && [lindex $line 4] > $chain_limit} {
    error "place: chain [lindex $line 0] holds [lindex $line 4] flops, over $chain_limit"
  }
}
close $channel

# ============================================================================
# Repair and legal placement
# ============================================================================
# One buffer on every switching port, which sign-off asks for
buffer_ports

# Clamps: one AND2 a switched output, controlled from the always-on side (Design Specification, section
# 8). dont_touch keeps each a distinct cell through every later stage: repair had merged one into
# an AND3 (remap41488) in the utilisation trial. Set after buffer_ports, which leaves a port
# unbuffered when its driver is dont_touch (sign-off electrical, port_buffers: 400 east outputs in a
# trial with the setting at the floorplan). The net from the tile's output to its clamp is dont_touch
# too: a buffer there sits on VDD with its input floating while VDD_SW is off (27 such outputs in the
# runs 07 netlist). The control nets stay free, so they may be buffered on VDD
set clamps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_clamp*.u_and} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr clamps
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL"} {
        continue
      }
      # The data input is the one that a tile output drives
      foreach load [$net getITerms] {
        if {[$load getIoType] eq "OUTPUT" && [[[$load getInst] getMaster] getName] eq "vagos_tile"} {
          $net setDoNotTouch 1
        }
      }
    }
  }
}
# 105 outputs of each east tile (Design Specification, section 8)
if {$clamps != 420} {
  error "place: $clamps clamp cells found, not 420"
}
puts "place: $clamps clamp cells kept whole"

estimate_parasitics -placement
repair_design
# High effort gained 2 ps of worst setup over normal at 0.65 (4_place.timing.rpt), for 20 s more
set_effort high
repair_timing -setup
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_timing_to [file join $reports 4_place.timing.rpt]
report_size [file join $reports 4_place.size.rpt] placement

# ============================================================================
# Checkpoint
# ============================================================================
save_stage 4_place
write_def [file join [flow_env BUILD] 4_place.def]
write_verilog [file join [flow_env BUILD] 4_place.v]
