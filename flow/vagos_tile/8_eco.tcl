# ============================================================================
# 8_eco.tcl
# Timing ECO rounds on the routed tile
# ============================================================================
# Environment: KIT_RCX (extraction rules); CORNERS slow fast
source flow/common/flow.tcl

set build [flow_env BUILD]
set reports [file join $build reports]

# Hold margin as in the tree and route stages
set hold_margin 5

# Rerouting moves slack by a little: a trial at a 790 ps clock ended two rounds at -0.02 ps with no margin
set setup_margin 2

# Setup and hold misses after extraction; limits of slew, load and fanout
proc eco_misses {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set limits 0
  foreach kind {-max_slew -max_capacitance -max_fanout} {
    with_output_to_variable text [list report_check_types $kind -violators]
    incr limits [regexp -all -line {\(VIOLATED\)} $text]
  }
  return [list $setup $hold $limits]
}

open_routed_stage [file join $build 6_route.odb] [file join $build 8_eco.spef] [flow_env KIT_RCX]
report_corners_to [file join $reports 8_eco.before.timing.rpt]

lassign [eco_misses] setup hold limits
puts [format "eco: routed tile setup %.1f ps, hold %.1f ps, %d limit violations" $setup $hold $limits]

# ============================================================================
# Rounds: repair on extracted wires, place the new cells, route the touched nets
# ============================================================================
set round 0
while {($setup < 0 || $hold < 0 || $limits > 0) && $round < 3} {
  incr round
  remove_fillers
  global_route -start_incremental

  # Only what misses: padding hold ends that meet would add some 250 buffers a round
  if {$limits > 0} {
    repair_design
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin $hold_margin

    # Hold repair can leave a few endpoints (RSZ-0064): a buffer right at each such pin.
    # BUFx2, since the kit's barred list takes out the HB delay cells (*xp*)
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -buffer_name eco_hold_$round -net_name eco_hold_$round
    }
  }

  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc [file join $reports 8_eco.drc.rpt] -verbose 1

  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect

  # Timing of this round on fresh extraction
  time_routed [file join $build 8_eco.spef] [flow_env KIT_RCX]
  lassign [eco_misses] setup hold limits
  puts [format "eco: round %d setup %.1f ps, hold %.1f ps, %d limit violations" $round $setup $hold $limits]
}

# ============================================================================
# Checks and checkpoint
# ============================================================================
set drc_report [file join $reports 8_eco.drc.rpt]
detailed_route -check_only -output_drc $drc_report
set violations [drc_count $drc_report]
set faults [check_wiring]

report_corners_to [file join $reports 8_eco.timing.rpt]
report_size [file join $reports 8_eco.size.rpt] eco
save_stage 8_eco

if {$setup < 0 || $hold < 0 || $limits > 0 || $violations > 0 || $faults > 0} {
  error [format "eco: after %d rounds setup %.1f ps, hold %.1f ps, %d limit, %d router and %d wiring violations" \
    $round $setup $hold $limits $violations $faults]
}
