# ============================================================================
# 2_repair.tcl
# Timing repair of the STALL_CNT patch, new and touched nets only
# ============================================================================
# Environment: CORNERS slow fast with the tile's views; KIT_RCX (extraction rules);
#              TOUCHED (1_patch.touched: nets open to repair, one a line)
source flow/common/flow.tcl

set build [flow_env BUILD]
set reports [file join $build reports]
set spef [file join $build 2_repair.spef]
set drc_report [file join $reports 2_repair.drc.rpt]

# Setup aims 10 ps past zero, since a reroute moves slack by a few ps and the patch's read gate sits on
# 1.0's read path (2_repair.before.timing.rpt); hold keeps 10 ps for the flat view, where hold inside a
# level read 4 to 6 ps worse
set setup_margin 10
set hold_margin 10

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

# Hold of the register pins on touched nets: the new flops and the sinks of every leaf that gained a load.
# The whole design is held to zero and these ends to the margin; 1.0's other ends are not the ECO's to move
proc touched_hold {} {
  global touched_ends
  set worst 1e9
  foreach pin $touched_ends {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc missing {found margin} {
  return [expr {[dict get $found setup] < 0 || [dict get $found hold] < 0 || [dict get $found limits] > 0 || \
                [touched_hold] < $margin}]
}

open_routed_stage [file join $build 1_patch.odb] $spef [flow_env KIT_RCX]
set block [ord::get_db_block]
report_corners_to [file join $reports 2_repair.before.timing.rpt]
set found [misses]
puts "eco1: patched top $found"

# ============================================================================
# Only new cells and touched nets may change
# ============================================================================
# Cells of the patch are named eco1_* or sit in u_regs.u_stall_cnt; every other cell of 1.0 is
# dont_touch, so repair neither resizes nor moves it, and only touched nets take buffers
set channel [open [flow_env TOUCHED] r]
set touched [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set touched $name 1
}
close $channel

proc is_new {inst} {
  set name [$inst getName]
  return [expr {[string match eco1_* $name] || [string match {u_regs.u_stall_cnt.*} $name]}]
}

# The clock tree's and the clamps' own dont_touch flags from 1.0 are kept and restored at the end
set held 0
set start_insts [dict create]
set inst_flags [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set start_insts $inst 1
  if {![is_new $inst]} {
    dict set inst_flags $inst [$inst isDoNotTouch]
    $inst setDoNotTouch 1
    incr held
  }
}
set open_nets 0
set net_flags [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $touched [$net getName]]} {
    incr open_nets
  } else {
    dict set net_flags $net [$net isDoNotTouch]
    $net setDoNotTouch 1
  }
}
puts "eco1: $held cells of 1.0 held, $open_nets touched nets open to repair"

set touched_ends {}
foreach name [dict keys $touched] {
  foreach iterm [[$block findNet $name] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {D SI SE}} {
      set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      lappend touched_ends [get_pins $name]
    }
  }
}
puts [format "eco1: %d register ends on touched nets, worst hold %.1f ps" [llength $touched_ends] [touched_hold]]

# ============================================================================
# Rounds: repair, legalise the new buffers only, route the changes
# ============================================================================
set round 0
while {[missing $found $hold_margin] && $round < 3} {
  incr round
  remove_fillers
  global_route -start_incremental

  # Slew with a 20% margin: the flow's extraction read every new net under the limit, and sign-off
  # found five pins of the new read and count nets up to 5.7 ps over its 320 ps at SS (electrical check)
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin

  # 1.0's cells are locked while new ones are legalised, then set back
  set status [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $start_insts $inst] && ![is_new $inst]} {
      dict set status $inst [$inst getPlacementStatus]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  dict for {inst was} $status {
    $inst setPlacementStatus $was
  }
  check_placement -verbose

  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect

  time_routed $spef [flow_env KIT_RCX]
  set found [misses]
  puts [format "eco1: round %d %s, touched ends' hold %.1f ps" $round $found [touched_hold]]
}

# ============================================================================
# Checks and checkpoint
# ============================================================================
detailed_route -check_only -output_drc $drc_report
set violations [drc_count $drc_report]
set faults [check_wiring]

# The hold flags come off, so that later stages see the flags as 1.0's flow left them
dict for {inst flag} $inst_flags {
  $inst setDoNotTouch $flag
}
dict for {net flag} $net_flags {
  $net setDoNotTouch $flag
}

set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![dict exists $start_insts $inst]} {
    incr added
  }
}
puts "eco1: $added cells added by repair"

report_corners_to [file join $reports 2_repair.timing.rpt]
report_size [file join $reports 2_repair.size.rpt] eco1_repair
save_stage 2_repair

if {[missing $found 0] || $violations > 0 || $faults > 0} {
  error "eco1: after $round rounds $found, $violations router and $faults wiring violations"
}
