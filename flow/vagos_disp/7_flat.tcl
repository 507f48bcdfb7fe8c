# ============================================================================
# 7_flat.tcl
# Flat clock of top and tiles: insertion and skew
# ============================================================================
# Environment: LIBS_SLOW, LIBS_FAST (kit cells only), TOP_NETLIST, TOP_SPEF, TILE_NETLIST,
#              TILE_SPEF, SDC, REPORT
# The tiles are read as their routed netlists with their own extracted wires, so each register's
# latency is timed from the corner pin through the top's tree and the tile's.

# ============================================================================
# Design
# ============================================================================
define_corners slow fast
foreach corner {slow fast} {
  foreach liberty $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $liberty
  }
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design vagos_disp

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
foreach queue {0 1 2 3 4 5 6 7} {
  read_spef -path u_tile$queue $::env(TILE_SPEF)
}

# ============================================================================
# Register latency
# ============================================================================
# Mean of the early and late arrival at each register's clock pin; clock gates are no sinks
proc latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return {}
  }
  return [list [expr {($early + $late) / 2.0}] $late]
}

set rows {}
foreach corner {slow fast} {
  set groups [dict create]
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set inst [get_full_name [$pin instance]]
    if {[string match u_icg* $inst]} {
      continue
    }
    set found [latency $pin $corner]
    if {$found eq ""} {
      continue
    }
    set group [expr {[regexp {^u_tile(\d)/} $inst -> queue] ? "u_tile$queue" : "top"}]
    dict lappend groups $group $found
    dict lappend groups all $found
  }
  dict for {group values} $groups {
    set means [lmap value $values { lindex $value 0 }]
    set lates [lmap value $values { lindex $value 1 }]
    lappend rows [list $corner $group [llength $values] \
      [expr {[tcl::mathop::+ {*}$means] / [llength $means]}] \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [tcl::mathfunc::max {*}$lates]]
  }
}

set channel [open $::env(REPORT) w]
puts $channel "# core_clk register latency from the clk pin, top and tiles flat; ps"
puts $channel "# skew is the greatest minus the least register latency (early and late mean); insertion the latest late arrival"
puts $channel [format "%-6s %-8s %6s %8s %8s %8s %8s %10s" corner group regs mean min max skew insertion]
foreach row $rows {
  lassign $row corner group count mean low high late
  puts $channel [format "%-6s %-8s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $corner $group $count $mean $low $high \
    [expr {$high - $low}] $late]
}
close $channel
puts [exec cat $::env(REPORT)]

# Setup and hold flat, for the record beside the views' figures
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
