# ============================================================================
# clocks.tcl
# Clock arrival at every register of the hand-off netlists, flat, one corner
# ============================================================================
# Environment: CORNER (SS, TT or FF), LIBS (kit Liberty of the corner), TOP_NETLIST, TILE_NETLIST,
#              TOP_SPEF, TILE_SPEF (the hand-off's files of the corner), SDC, OUT (folder), THREADS
# The session reads the shipped netlists and SPEF as a chip would time the block flat: both
# netlists linked, the top's wires, and the tile's wires under each of the eight copies. It writes
# each register's early and late clock arrival from the clock's port, which scripts/handoff/clocks.py
# turns into the insertion delays and the budgets' reference registers.
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clocks: environment variable $name is not set"
  }
  return $::env($name)
}
proc need_file {path} {
  if {![file exists $path]} {
    error "clocks: no file $path"
  }
  return $path
}

set corner [need CORNER]
set out [need OUT]
file mkdir $out
file delete -force $out/summary.tsv $out/registers.tsv
sta::set_thread_count [need THREADS]

# Timing groups on output ports in the kit's SIMPLE files, harmless
suppress_msg 1212

set summary [open $out/summary.part w]
proc fact {key value} {
  puts $::summary "$key\t$value"
  flush $::summary
}
fact corner $corner

# The layout tool builds its database from the cells' LEF; sta needs none
if {[info exists ::env(LEFS)]} {
  foreach lef $::env(LEFS) {
    read_lef [need_file $lef]
  }
}
foreach liberty [need LIBS] {
  read_liberty [need_file $liberty]
}
read_verilog [need_file [need TILE_NETLIST]]
read_verilog [need_file [need TOP_NETLIST]]
link_design vagos_disp
fact top_netlist [need TOP_NETLIST]
fact tile_netlist [need TILE_NETLIST]

set tiles {}
for {set index 0} {$index < 8} {incr index} {
  set cell [get_cells -quiet u_tile$index]
  if {![llength $cell] || [get_property $cell ref_name] ne "vagos_tile"} {
    error "clocks: u_tile$index is not an instance of vagos_tile"
  }
  lappend tiles u_tile$index
}
fact tiles [llength $tiles]

read_spef [need_file [need TOP_SPEF]]
foreach tile $tiles {
  read_spef -path $tile [need_file [need TILE_SPEF]]
}
fact top_spef [need TOP_SPEF]
fact tile_spef [need TILE_SPEF]

# The mode's constraints give the clocks; the budgets' helper needs the tree marked as built
set ::clock_tree_built 1
read_sdc [need_file [need SDC]]
set_propagated_clock [all_clocks]
fact sdc [need SDC]

# Every driver with a load must have its wire: a driver without parasitics and without a load
# (unused full-adder outputs) is counted apart
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set found -1
set listing 0
set unannotated 0
set unloaded 0
foreach line [split $annotation \n] {
  if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
    set found $count
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    # A driver is a cell's output pin or an input port (unread write-data bits have no wire)
    set pin [get_pins -quiet $name]
    set loads {}
    set ports {}
    if {[llength $pin]} {
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
    } elseif {[llength [set port [get_ports -quiet $name]]]} {
      set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
    } else {
      error "clocks: unannotated driver $name is neither a pin nor a port"
    }
    if {[llength $loads] || [llength $ports]} {
      incr unannotated
    } else {
      incr unloaded
    }
  } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
    set listing 0
    incr found $count
    incr unannotated $count
  }
}
if {$found < 0 || $unannotated + $unloaded != $found} {
  error "clocks: read $unannotated + $unloaded of the $found unannotated drivers reported"
}
fact unannotated_drivers $unannotated
fact unloaded_drivers $unloaded

# Session unit to picoseconds
set to_ps [expr {[sta::time_ui_sta 1.0] / 1e-12}]
proc ps {value} {
  format %.3f [expr {$value * $::to_ps}]
}
fact setup_wns_ps [ps [worst_slack -max]]
fact hold_wns_ps [ps [worst_slack -min]]

# ============================================================================
# Arrival at every register's clock pin, from the clock's port
# ============================================================================
# Clock gates drive a clock and are no sinks of the tree: marked, and left out of the figures
set arrivals [open $out/registers.tsv w]
puts $arrivals "pin\tclock\tedge\tlevel\tgate\tearly_ps\tlate_ps"
set counted 0
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set waveform [lmap time [$clock waveform] { sta::time_sta_ui $time }]
  foreach edge {rise fall} offset $waveform {
    foreach pin [all_registers -${edge}_clock $clock_name -edge_triggered -clock_pins] {
      set instance [$pin instance]
      set gate 0
      foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          set gate 1
        }
      }
      set early [expr {[get_property $pin arrival_min_$edge] - $offset}]
      set late [expr {[get_property $pin arrival_max_$edge] - $offset}]
      set level [expr {[regexp {^(u_tile\d)/} [get_full_name $pin] -> tile] ? $tile : "top"}]
      puts $arrivals "[get_full_name $pin]\t$clock_name\t$edge\t$level\t$gate\t[ps $early]\t[ps $late]"
      incr counted
    }
  }
}
close $arrivals
fact registers $counted

fact complete 1
close $summary
file rename -force $out/summary.part $out/summary.tsv
puts "clocks: $corner, $counted register clock pins"
