# ============================================================================
# 8_eco.tcl
# Top ECO on the routed database: hold margins at the fast corner, then rounds for any miss left
# ============================================================================
# Environment: CORNERS slow fast with the tile's views last; KIT_RCX (extraction rules);
#              HOLD_ENDS_IN (ends under hold margin in shift, from 8_eco_ends.tcl)
source flow/common/flow.tcl
source flow/vagos_disp/eco_ends.tcl

set build [flow_env BUILD]
set reports [file join $build reports]
set spef [file join $build 8_eco.spef]
set drc_report [file join $reports 8_eco.drc.rpt]

# A BUFx2 adds 11 to 13 ps at FF and 20 to 24 ps at SS on these ends: an end takes one only with
# 40 ps of setup slack at SS (8_eco.ends.rpt)
set setup_floor 40.0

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
# Hold margins: ends under margin in func (this session) and in shift (the ends stage)
# ============================================================================
set ends [eco_ends::short]
set channel [open [flow_env HOLD_ENDS_IN] r]
foreach line [split [string trim [read $channel]] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] pin slack margin
  if {![dict exists $ends $pin]} {
    dict set ends $pin [list $slack $margin shift]
  }
}
close $channel

remove_fillers
global_route -start_incremental
set table [list [format "%-64s %-6s %8s %8s %8s %s" endpoint mode hold_ps margin setup_ps action]]
set inserted 0
dict for {name entry} $ends {
  lassign $entry slack margin mode
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  if {$setup < $setup_floor} {
    lappend table [format "%-64s %-6s %8.1f %8.1f %8.1f %s" $name $mode $slack $margin $setup "kept: setup"]
    continue
  }
  incr inserted
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
    -buffer_name eco_hold_margin -net_name eco_hold_margin
  lappend table [format "%-64s %-6s %8.1f %8.1f %8.1f %s" $name $mode $slack $margin $setup buffer]
}
set channel [open [file join $reports 8_eco.ends.rpt] w]
puts $channel [join $table "\n"]
close $channel
puts "eco: [dict size $ends] ends under margin, $inserted buffered (8_eco.ends.rpt)"

detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $drc_report -verbose 1
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
time_routed $spef [flow_env KIT_RCX]
set found [misses]
puts "eco: margin round $found"

# ============================================================================
# Rounds for misses left
# ============================================================================
# The trunk, taps, gates and leaf delays keep their dont_touch from the clock tree stage, and the clamps
# theirs from the floorplan, so a round edits data paths and leaf trees alone. Setup aims 2 ps past zero,
# since a reroute moves slack by a few ps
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
    # Only the ends that miss, one buffer at the pin; repair_timing -hold over the shared reset net
    # added 790 buffers and broke setup in the utilisation trial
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
