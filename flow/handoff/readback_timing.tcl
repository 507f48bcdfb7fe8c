# ============================================================================
# readback_timing.tcl
# Hand-off netlist, SPEF and SDC of one mode and corner in sign-off's timer, against sign-off
# ============================================================================
# Environment: KIT_LEFS, TILE_LEF, LIBS (kit Liberty of the corner, the tile's last), NETLIST,
#              SPEF, SDC (the hand-off's files), MODE, CORNER, SIGNOFF_SETUP_PS, SIGNOFF_HOLD_PS
#              (sign-off's worst slacks of the mode and corner), OUT (result table)
# Run in openroad, the timer sign-off uses, with sign-off's analysis settings: on-chip variation,
# recovery and removal checks, gated clock checks. The stand-alone SDC names one reference register
# a clock for all corners where sign-off measures it a corner at a time, so the worst slacks may
# differ by that register's offset from each corner's mean; more than 2 ps fails.
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "readback_timing: environment variable $name is not set"
  }
  return $::env($name)
}
foreach name {NETLIST SPEF SDC TILE_LEF} {
  if {![file exists [need $name]]} {
    error "readback_timing: no view at [need $name]"
  }
}
set limit_ps 2.0

foreach lef [concat [need KIT_LEFS] [need TILE_LEF]] {
  read_lef $lef
}
foreach liberty [need LIBS] {
  read_liberty $liberty
}
read_verilog [need NETLIST]
link_design vagos_disp
read_sdc [need SDC]
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef [need SPEF]

set rows {}
set failed 0
foreach {side name} {max setup min hold} {
  set here [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set there [need SIGNOFF_[string toupper $name]_PS]
  set ok [expr {abs($here - $there) <= $limit_ps}]
  lappend rows [list "$name $::env(MODE) $::env(CORNER)" [expr {$ok ? "pass" : "FAIL"}] \
    [format "worst %.1f ps with the hand-off SDC, %.1f ps at sign-off, within %.1f ps: %s" $here $there $limit_ps [expr {$ok ? "yes" : "no"}]]]
  if {!$ok} {
    set failed 1
  }
}
set channel [open [need OUT] w]
puts $channel "check\tresult\tfigure"
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
puts [exec cat [need OUT]]
if {$failed} {
  error "readback_timing: a slack differs from sign-off's, see [need OUT]"
}
