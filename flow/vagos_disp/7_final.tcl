# ============================================================================
# 7_final.tcl
# Top hand-off: DEF, database, netlist, GDS, SPEF, reports
# ============================================================================
# Environment: ROUTED (6_route or 8_eco), KIT_GDS (cell layouts), KIT_LYT (stream layer map),
#              KIT_RCX (extraction rules)
source flow/common/flow.tcl
source flow/common/clock_report.tcl

set build [flow_env BUILD]
read_views 0
read_db [file join $build [flow_env ROUTED].odb]
set reports [file join $build reports]

# Cells and fill added by the flow on their supplies
global_connect

# ============================================================================
# Layout files, before extraction, which drops the router's patches
# ============================================================================
save_stage final
write_def [file join $build final.def]

# Logic cells only: taps and fillers have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $build final.v]

# The top's own stream, the tile an empty cell: given the tile's stream here as well, each kit cell
# that both levels use got its shapes twice. merge_gds.py fills the tile in afterwards
write_gds \
  -tech [flow_env KIT_LYT] \
  -cells [flow_env KIT_GDS] \
  -allow_empty {^vagos_tile$} \
  [file join $build 7_top.gds]

# ============================================================================
# Extraction and timing at both corners
# ============================================================================
time_routed [file join $build final.spef] [flow_env KIT_RCX]
write_sdc [file join $build final.sdc]

report_corners_to [file join $reports 7_final.timing.rpt] 10
report_failing_paths -format tsv -slack_max 0 -file [file join $reports 7_final.failing.tsv]

# ============================================================================
# Clock: skew, latency, port registers, tile pins
# ============================================================================
report_clock_skew -digits 1 > [file join $reports 7_final.skew.rpt]
report_clock_skew -hold -digits 1 >> [file join $reports 7_final.skew.rpt]
report_clock_skew -include_internal_latency -digits 1 >> [file join $reports 7_final.skew.rpt]
report_clock_latency -digits 1 >> [file join $reports 7_final.skew.rpt]

report_clock_spread [file join $reports 7_final.latency.rpt] core_clk {
  slot_fifo    u_dispatch.u_fifo.slot_q*
  fifo_valid   u_dispatch.u_fifo.valid_q*
  stall        u_dispatch.stall_q*
  tag_e0       u_tag_e0.*
  free_count   u_dispatch.u_credit.free_q*
}
report_clock_spread [file join $reports 7_final.latency_rp.rpt] rp_clk {
  register_port u_rp_front.*
}

# Arrival at each tile's clock pin, extracted; 7_flat adds the tiles' own trees
set channel [open [file join $reports 7_final.tile_pins.rpt] w]
puts $channel [format "%-10s %10s %10s" pin slow_ps fast_ps]
foreach queue {0 1 2 3 4 5 6 7} {
  set row [list u_tile$queue/clk]
  foreach corner {slow fast} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins u_tile$queue/clk]]
    if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      error "final: no core_clk arrival at u_tile$queue/clk"
    }
    lappend row [expr {($early + $late) / 2.0}]
  }
  puts $channel [format "%-10s %10.1f %10.1f" {*}$row]
}
close $channel

# ============================================================================
# Wires and size
# ============================================================================
report_wire_length -summary -detailed_route > [file join $reports 7_final.wire.rpt]
report_size [file join $reports 7_final.size.rpt] final
