# ============================================================================
# 6_route.tcl
# Top routing: global, spine check, repair, detailed, fill
# ============================================================================
# Environment: CORNERS slow fast with the tile's views last; KIT_RCX (extraction rules)
source flow/common/flow.tcl

open_clocked_stage [file join [flow_env BUILD] 5_cts.odb] placement M5
set block [ord::get_db_block]
set reports [file join [flow_env BUILD] reports]
set period 833.3

# ============================================================================
# Global route
# ============================================================================
# Top signals on M2 to M7, M1 holding the cell pins; M8 and M9 carry power only. The inner clock
# nets may climb to M7, where the trunk already runs
set_routing_layers -signal M2-M7 -clock M4-M7

# Crowded places of a trial route, worst first, as a marker file for the picture
check_routability -report_file [file join $reports 6_grt.crowded.rpt]

# Without -allow_congestion an overflow stops the stage here
set overflow_report [file join $reports 6_grt.overflow.rpt]
file delete -force $overflow_report
tee -file [file join $reports 6_grt.congestion.rpt] \
  [list global_route -congestion_report_file $overflow_report -verbose]

# ============================================================================
# Spine overflow
# ============================================================================
# The east-west wires of the spine (design review, DR-10): markers of the overflow report inside
# the spine, between the two rows of tiles, and elsewhere
proc spine_overflow {file} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set low [expr {[[[$block findInst u_tile0] getBBox] yMax] / double($units)}]
  set high [expr {[[[$block findInst u_tile4] getBBox] yMin] / double($units)}]
  set inside 0
  set outside 0
  if {[file exists $file]} {
    set channel [open $file r]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
        if {$y1 > $low && $y0 < $high} {
          incr inside
        } else {
          incr outside
        }
      }
    }
    close $channel
  }
  return [list $inside $outside $low $high]
}

lassign [spine_overflow $overflow_report] inside outside low high
set channel [open [file join $reports 6_grt.spine.rpt] w]
puts $channel [format "%-24s %.2f to %.2f um" spine_y $low $high]
puts $channel [format "%-24s %d" overflow_markers_spine $inside]
puts $channel [format "%-24s %d" overflow_markers_elsewhere $outside]
close $channel
puts [exec cat [file join $reports 6_grt.spine.rpt]]
if {$inside > 0} {
  error "route: $inside overflow markers in the spine (6_grt.overflow.rpt)"
}

# ============================================================================
# Repair on the global routes
# ============================================================================
estimate_parasitics -global_routing
report_corners_to [file join $reports 6_grt.before_repair.timing.rpt]

# Settings of the clock tree stage (area price, effort) stand in the database.
# repair_design sharpened the edges of 5,901 nets into or over the tiles with 6,594 buffers
# (RSZ-9972), which no limit asks for. Without those cures the trial route had 5,790 fewer cells,
# no slew or load violator, and extracted setup +32.3 ps against +33.7 ps (6_route.timing.rpt)
set_signoff_parts -noise_cures 0
repair_design

# Hold reads 10 to 15 ps better on global routes than extracted, at the input ports and chain
# starts: a 10 ps margin here left +0.6 ps after extraction, 20 ps left +4.8 ps (6_route.timing.rpt)
repair_timing -setup -hold -hold_margin 20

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
set drc_report [file join $reports 6_route.drc.rpt]
detailed_route \
  -output_drc $drc_report \
  -verbose 1

# Markers left, counted from the router's own check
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
