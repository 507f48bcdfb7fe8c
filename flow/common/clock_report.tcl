# ============================================================================
# clock_report.tcl
# Register clock latency against the mean, per corner
# ============================================================================
# report_clock_spread FILE CLOCK {GROUP PATTERN ..}
#   Per corner: mean, least and greatest latency of every rising-edge register, and for each named
#   group (instance name pattern) its worst distance from that mean. Needs ::clock_tree_built 1 and
#   the sign-off SDC procs (sdc.tcl) loaded by the constraints.

proc report_clock_spread {file clock groups} {
  set found [::clock_arrival::sinks $clock]
  if {![dict size $found]} {
    error "report_clock_spread: no propagated latency on $clock"
  }

  set channel [open $file w]
  puts $channel [format "%-8s %-22s %7s %9s %9s %9s %9s" corner group sinks mean_ps min_ps max_ps worst_ps]
  dict for {corner pins} $found {
    set all [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set rows [list all *]
    lappend rows {*}$groups
    foreach {group pattern} $rows {
      set times {}
      dict for {pin time} $pins {
        if {[string match $pattern [get_full_name [$pin instance]]]} {
          lappend times $time
        }
      }
      if {![llength $times]} {
        puts $channel [format "%-8s %-22s %7d" $corner $group 0]
        continue
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set worst [expr {max($high - $mean, $mean - $low)}]
      puts $channel [format "%-8s %-22s %7d %9.1f %9.1f %9.1f %9.1f" $corner $group [llength $times] \
        $mean [expr {$low}] [expr {$high}] $worst]
    }
  }
  close $channel

  set channel [open $file r]
  puts [read $channel]
  close $channel
}
