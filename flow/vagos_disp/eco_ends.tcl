# ============================================================================
# eco_ends.tcl
# Hold ends of the top under their margin at the fast corner, for the ECO
# ============================================================================
# Procs: eco_ends::short, eco_ends::write
namespace eval eco_ends {
  # Paths launched at an input port count from the top's mean clock arrival, which leaves out the tiles'
  # registers; flat timing counts them, and its reference arrives 7.1 ps earlier at FF (runs 07,
  # func FF: u_tile1 register against u_dispatch.u_xbar.head_q). Port paths keep that and 2.9 ps more
  variable port_margin 10.0

  # Register paths read the same flat as here; 3 ps covers the reroute of the ECO itself
  variable register_margin 3.0
}

# {pin {slack_ps margin_ps mode}} of every end under its margin at the fast scene, worst path per end;
# find_timing_paths and the path's slack take and give ps, the session's unit
proc eco_ends::short {{mode func}} {
  variable port_margin
  variable register_margin
  set found [dict create]
  foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $port_margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set margin $register_margin
    if {[llength [get_ports -quiet [get_full_name $start]]]} {
      set margin $port_margin
    }
    if {$slack < $margin} {
      dict set found [get_full_name [get_property $path endpoint]] [list [format %.2f $slack] $margin $mode]
    }
  }
  return $found
}

# Ends as a table: pin, slack and margin in ps
proc eco_ends::write {ends file} {
  set channel [open $file w]
  puts $channel "# hold ends under margin at the fast corner: pin, slack_ps, margin_ps"
  dict for {pin entry} $ends {
    puts $channel "$pin\t[lindex $entry 0]\t[lindex $entry 1]"
  }
  close $channel
}
