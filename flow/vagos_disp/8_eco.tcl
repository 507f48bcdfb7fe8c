# ============================================================================
# 8_eco.tcl
# Top ECO rounds on the routed database, last misses only
# ============================================================================
# Environment: CORNERS slow fast with the tile's views last; KIT_RCX (extraction rules)
source flow/common/flow.tcl

set build [flow_env BUILD]
set reports [file join $build reports]
set spef [file join $build 8_eco.spef]
set drc_report [file join $reports 8_eco.drc.rpt]

# Misses on extracted wires: setup and hold in ps, broken slew, load and fanout limits
proc misses {} {
  set broken 0
  foreach kind {-max_slew -max_capacitance -max_fanout} {
    with_output_to_variable text [list report_check_types $kind -violators]
    incr broken [regexp -all -line {\(VIOLATED\)} $text]
  }
  return [dict create \
    setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    hold [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    limits $broken]
}

proc missing {found} {
  return [expr {[dict get $found setup] < 0 || [dict get $found hold] < 0 || [dict get $found limits] > 0}]
}

open_routed_stage [file join $build 6_route.odb] $spef [flow_env KIT_RCX]
report_corners_to [file join $reports 8_eco.before.timing.rpt]
set found [misses]
puts "eco: routed top $found"

# ============================================================================
# Rounds
# ============================================================================
# The trunk, taps, gates and leaf delays keep their dont_touch from the clock tree stage, so a
# round edits data paths and leaf trees alone. Setup aims 2 ps past zero, since a reroute moves
# slack by a few ps; hold keeps the 10 ps margin of the earlier stages
set round 0
while {[missing $found] && $round < 3} {
  incr round
  remove_fillers
  global_route -start_incremental

  if {[dict get $found limits] > 0} {
    repair_design
  }
  if {[dict get $found setup] < 0} {
    repair_timing -setup -setup_margin 2
  }
  if {[dict get $found hold] < 0} {
    repair_timing -hold -hold_margin 10

    # Ends that hold repair leaves (RSZ-0064) get one buffer at the pin; the HB delay cells are
    # barred with the other *xp* cells, so a BUFx2 serves
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_property $path endpoint] \
        -buffer_name eco_hold_buffer_$round -net_name eco_hold_$round
    }
  }

  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect

  time_routed $spef [flow_env KIT_RCX]
  set found [misses]
  puts "eco: round $round $found"
}

# ============================================================================
# Checks and checkpoint
# ============================================================================
detailed_route -check_only -output_drc $drc_report
set violations [drc_count $drc_report]
set faults [check_wiring]

report_corners_to [file join $reports 8_eco.timing.rpt]
report_size [file join $reports 8_eco.size.rpt] eco
save_stage 8_eco

if {[missing $found] || $violations > 0 || $faults > 0} {
  error "eco: after $round rounds $found, $violations router and $faults wiring violations"
}
