# ============================================================================
# 4_place.tcl
# Tile placement: global, scan stitch, repair, legal
# ============================================================================
source flow/common/flow.tcl
source flow/common/scan_stitch.tcl

open_stage [file join [flow_env BUILD] 3_pdn.odb]
set reports [file join [flow_env BUILD] reports]

# ============================================================================
# Global placement
# ============================================================================
# Tiles route signals on M2 to M6; M1 holds the cell pins
set_routing_layers -signal M2-M6

# A little over the 68% of cells and taps, so repair buffers find room near their nets
global_placement -timing_driven -density 0.72

# ============================================================================
# Scan chains
# ============================================================================
# The tile's three chains share its one clock and supply; each takes a third of the flops by place,
# about 1,170 at 28 entries, under the 1,600-flop chain limit. Each ends on the flop nearest its
# scan_out pin among those that synthesis built with a synchronous reset ($_SDFF in the name), so
# scan_out is defined from reset on in func (an unreset tail left it unknown in the power-off run of
# the utilisation trial). An entry's valid flop, 40 um from the pin, cost 17 ps of the top's func
# setup on scan_out (6_grt.timing.rpt of the top)
scan_stitch -scan_enable scan_en \
  -chains {
    {clk VDD scan_in[0] scan_out[0] *$_SDFF*}
    {clk VDD scan_in[1] scan_out[1] *$_SDFF*}
    {clk VDD scan_in[2] scan_out[2] *$_SDFF*}
  } \
  -report [file join $reports 4_place.scan.rpt] \
  -order [file join [flow_env BUILD] 4_place.scan]

# ============================================================================
# Repair and legal placement
# ============================================================================
# One buffer on every switching port, which sign-off asks for
buffer_ports

estimate_parasitics -placement
repair_design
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
