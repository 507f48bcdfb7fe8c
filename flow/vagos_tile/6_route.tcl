# ============================================================================
# 6_route.tcl
# Tile routing: global, repair, detailed, antennas, fill
# ============================================================================
source flow/common/flow.tcl

open_clocked_stage [file join [flow_env BUILD] 5_cts.odb] placement M5
set reports [file join [flow_env BUILD] reports]
set period 833.3

# ============================================================================
# Global route
# ============================================================================
# Tiles route signals on M2 to M6; M1 holds the cell pins, M7 and up are the top's.
# Clock trunks on M4 to M6, the layers that the tree's wire values assumed
set_routing_layers -signal M2-M6 -clock M4-M6

# Crowded places of a trial route, worst first, as a marker file for the picture
check_routability -report_file [file join $reports 6_grt.crowded.rpt]

# Without -allow_congestion an overflow stops the stage here
set overflow_report [file join $reports 6_grt.overflow.rpt]
tee -file [file join $reports 6_grt.congestion.rpt] \
  [list global_route -congestion_report_file $overflow_report -verbose]

# ============================================================================
# Repair on the global routes
# ============================================================================
estimate_parasitics -global_routing
report_corners_to [file join $reports 6_grt.before_repair.timing.rpt]

# Hold margin as at the clock tree stage
repair_design
repair_timing -setup -hold -hold_margin 5

global_route -start_incremental
detailed_placement
tee -file [file join $reports 6_grt.repaired.congestion.rpt] \
  [list global_route -end_incremental -congestion_report_file $overflow_report]
report_wire_length -summary -global_route > [file join $reports 6_grt.wire.rpt]

estimate_parasitics -global_routing
report_corners_to [file join $reports 6_grt.timing.rpt]
report_size [file join $reports 6_grt.size.rpt] global_route
save_stage 6_grt

# Detailed routing only from a route that nearly meets: 1% of the period of setup, hold met
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "route: global route setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < -0.01 * $period || $hold_slack < 0} {
  error "route: timing at global route is too far from met for detailed routing (6_grt.timing.rpt)"
}

# ============================================================================
# Detailed route
# ============================================================================
detailed_route \
  -output_drc [file join $reports 6_route.drc.rpt] \
  -verbose 1

# Markers left, counted from the router's own check
set drc_report [file join $reports 6_route.drc.rpt]
detailed_route -check_only -output_drc $drc_report
set violations [drc_count $drc_report]
puts "route: $violations router violations"

# ASAP7's technology LEF has no antenna rules, so this finds none; kept so a kit with rules stops here
set antennas [check_antennas -report_file [file join $reports 6_route.antenna.rpt]]

# ============================================================================
# Fill
# ============================================================================
# Plain fillers of every flavour in use: decap cells added after routing can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

set faults [check_wiring]

# ============================================================================
# Checkpoint, before extraction, which drops the router's patches
# ============================================================================
report_size [file join $reports 6_route.size.rpt] route
save_stage 6_route

if {$violations > 0 || $antennas > 0 || $faults > 0} {
  error "route: $violations router violations, $antennas antenna violations, $faults wiring faults"
}

# ============================================================================
# Timing on extracted wires, for the ECO decision
# ============================================================================
time_routed [file join [flow_env BUILD] 6_route.spef] [flow_env KIT_RCX]
report_corners_to [file join $reports 6_route.timing.rpt]
puts [format "route: extracted setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
