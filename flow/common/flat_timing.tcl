# ============================================================================
# flat_timing.tcl
# Flat timing of the top and its eight tiles
# ============================================================================
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need {path what} {
  if {![file exists $path]} {
    error "flat_timing: no $what at $path"
  }
}

set root [file normalize [file join [file dirname [info script]] .. ..]]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set out [setting FLAT_OUT $root/build/budgets/flat/$mode/$corner]
file mkdir $out
foreach file {summary.tsv summary.part setup.rpt hold.rpt boundary.rpt boundary.tsv free.tsv free.rpt registers.tsv} {
  file delete $out/$file
}

# ============================================================================
# Inputs, all checked before the long reads
# ============================================================================
set tile_netlist [setting TILE_NETLIST $root/build/vagos_tile/final.v]
set top_netlist [setting TOP_NETLIST $root/build/vagos_disp/final.v]
set tile_spef [setting TILE_SPEF $root/build/vagos_tile/final.spef]
set sdc $root/constraints/vagos_disp.$mode.sdc
need $tile_netlist "tile netlist"
need $top_netlist "top netlist"
need $tile_spef "tile SPEF"
need $sdc "SDC"

# TOP_SPEF=none leaves the top's wires ideal, for a trial on a placed top; the summary says so
# and the budget scripts refuse such a session
set top_spef [setting TOP_SPEF $root/build/vagos_disp/final.spef]
if {$top_spef ne "none"} {
  need $top_spef "top SPEF"
}

# summary.tsv appears only when the session completes
set summary [open $out/summary.part w]
proc fact {key value} {
  puts $::summary "$key\t$value"
  flush $::summary
}
fact mode $mode
fact corner $corner

sta::set_thread_count [setting THREADS 4]

# ============================================================================
# Kit Liberty, one corner, every flavour
# ============================================================================
# Timing groups on output ports in the kit's SIMPLE files, harmless
suppress_msg 1212

set kit_lib_dir [setting KIT_LIB_DIR /opt/orfs/flow/platforms/asap7/lib/NLDM]
foreach flavour {RVT LVT SLVT} {
  foreach file [list \
    asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib \
    asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
    need $kit_lib_dir/$file "Liberty"
    read_liberty $kit_lib_dir/$file
  }
}

# Session unit to picoseconds
set to_ps [expr {[sta::time_ui_sta 1.0] / 1e-12}]
proc ps {value} {
  format %.3f [expr {$value * $::to_ps}]
}

# ============================================================================
# Netlists: the tile's module, then the top
# ============================================================================
read_verilog $tile_netlist
read_verilog $top_netlist
link_design vagos_disp
fact tile_netlist $tile_netlist
fact top_netlist $top_netlist

set tiles {}
for {set index 0} {$index < 8} {incr index} {
  set cell [get_cells -quiet u_tile$index]
  if {![llength $cell] || [get_property $cell ref_name] ne "vagos_tile"} {
    error "flat_timing: u_tile$index is not an instance of vagos_tile"
  }
  lappend tiles u_tile$index
}
fact tiles [llength $tiles]

# ============================================================================
# Parasitics: the top's, then the tile's under each copy
# ============================================================================
if {$top_spef ne "none"} {
  read_spef $top_spef
}
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
fact top_spef $top_spef
fact tile_spef $tile_spef

# ============================================================================
# Constraints of the mode, clocks propagated
# ============================================================================
# The port budgets' helper measures the mean arrival only once the tree is built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
fact sdc $sdc

# Shift's constraints hold the scan flops' own SE pins at 1 and leave scan_en free, so that the clock
# gates pass the clock to the flops behind them; here they reach every scan flop of the top and of
# the eight tiles, whose count goes into the facts
if {$mode eq "shift"} {
  set scan_cells [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  if {![llength $scan_cells]} {
    error "flat_timing: no scan flop found for shift"
  }
  fact shift_scan_enables [llength $scan_cells]
}

# A driver without parasitics counts unless its net has no load: full adders' unused CON and SN
# outputs have no wire, so the SPEF holds nothing for them (19 of them, all in the top)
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
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      error "flat_timing: unannotated driver $name is no pin"
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
    if {[llength $loads] || [llength $ports]} {
      incr unannotated
    } else {
      incr unloaded
    }
  } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
    # A net with only part of its wire counts whatever its loads
    set listing 0
    incr found $count
    incr unannotated $count
  }
}
if {$found < 0 || $unannotated + $unloaded != $found} {
  error "flat_timing: read $unannotated + $unloaded of the $found unannotated drivers reported"
}
fact unannotated_drivers $unannotated
fact unloaded_drivers $unloaded

# ============================================================================
# Worst setup and hold
# ============================================================================
fact setup_wns_ps [ps [worst_slack -max]]
fact setup_tns_ps [ps [total_negative_slack -max]]
fact hold_wns_ps [ps [worst_slack -min]]
fact hold_tns_ps [ps [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/hold.rpt

# ============================================================================
# Paths across the tile boundary
# ============================================================================
# Worst path per tile and direction: into a tile by its input pins, out by its outputs
proc tile_of {pin} {
  if {[regexp {^(u_tile\d+)/} [get_full_name $pin] -> tile]} {
    return $tile
  }
  return top
}

set boundary [open $out/boundary.tsv w]
puts $boundary "tile\tdirection\tcheck\tslack_ps\tstartpoint\tendpoint"
foreach direction {in out} {
  set pins {}
  foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
      set name [get_property $pin lib_pin_name]
      set port_direction [get_property $pin direction]
      if {$name eq "clk"} continue
      if {($direction eq "in") == ($port_direction eq "input")} {
        lappend pins $pin
      }
    }
  }
  foreach check {max min} {
    set worst {}
    foreach end [find_timing_paths -through $pins -path_delay $check -group_path_count 1000000 -endpoint_path_count 1] {
      set start [get_property $end startpoint]
      set finish [get_property $end endpoint]
      set tile [tile_of [expr {$direction eq "in" ? $finish : $start}]]
      set slack [get_property $end slack]
      if {![dict exists $worst $tile] || $slack < [lindex [dict get $worst $tile] 0]} {
        dict set worst $tile [list $slack [get_full_name $start] [get_full_name $finish]]
      }
    }
    foreach tile $tiles {
      if {[dict exists $worst $tile]} {
        lassign [dict get $worst $tile] slack start finish
        puts $boundary "$tile\t$direction\t[expr {$check eq "max" ? "setup" : "hold"}]\t[ps $slack]\t$start\t$finish"
      } else {
        puts $boundary "$tile\t$direction\t[expr {$check eq "max" ? "setup" : "hold"}]\tnone\t-\t-"
      }
    }
    report_checks -through $pins -path_delay $check -group_path_count 4 -format full_clock_expanded \
      -digits 1 >> $out/boundary.rpt
  }
}
close $boundary

# ============================================================================
# Free counts of the far column
# ============================================================================
# The east column's free counts cross most of the spine to the credit registers in D1 (design
# review DR-11): worst setup and hold from each tile's free_o, where the mode times them
set free [open $out/free.tsv w]
puts $free "tile\tcheck\tslack_ps\tstartpoint\tendpoint"
foreach tile $tiles {
  foreach check {max min} {
    set path [find_timing_paths -through [get_pins $tile/free_o*] -path_delay $check -group_path_count 1]
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    if {[llength $path]} {
      set path [lindex $path 0]
      puts $free "$tile\t$name\t[ps [get_property $path slack]]\t[get_full_name [get_property $path startpoint]]\t[get_full_name [get_property $path endpoint]]"
    } else {
      puts $free "$tile\t$name\tnone\t-\t-"
    }
  }
}
close $free
report_checks -through [get_pins {u_tile3/free_o* u_tile7/free_o*}] -path_delay max -group_path_count 2 \
  -format full_clock_expanded -digits 1 > $out/free.rpt

# ============================================================================
# Port registers, traced from the top's ports
# ============================================================================
# A register reached from a data input, or reaching an output, through logic alone. Constant ports
# (case analysis) are not traced through, as in timing.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set registers {}
foreach register [all_registers -edge_triggered] {
  dict set registers [get_full_name $register] {}
}
set port_registers {}
foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
  if {![$pin is_top_level_port]} {
    set name [get_full_name [$pin instance]]
    if {[dict exists $registers $name]} {
      dict set port_registers $name in
    }
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if {![$pin is_top_level_port]} {
    set name [get_full_name [$pin instance]]
    if {[dict exists $registers $name]} {
      if {[dict exists $port_registers $name] && [dict get $port_registers $name] ne "out"} {
        dict set port_registers $name both
      } else {
        dict set port_registers $name out
      }
    }
  }
}
fact port_registers [dict size $port_registers]

# ============================================================================
# Clock arrival at every register
# ============================================================================
# Latency midway between early and late arrival (derated), from the clock's edge at its port
set arrivals [open $out/registers.tsv w]
puts $arrivals "pin\tclock\tedge\tlevel\tearly_ps\tlate_ps\tport"
set counted 0
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set waveform [lmap time [$clock waveform] { sta::time_sta_ui $time }]
  foreach edge {rise fall} offset $waveform {
    foreach pin [all_registers -${edge}_clock $clock_name -edge_triggered -clock_pins] {
      set early [expr {[get_property $pin arrival_min_$edge] - $offset}]
      set late [expr {[get_property $pin arrival_max_$edge] - $offset}]
      set instance [get_full_name [$pin instance]]
      set port -
      if {[dict exists $port_registers $instance]} {
        set port [dict get $port_registers $instance]
      }
      puts $arrivals "[get_full_name $pin]\t$clock_name\t$edge\t[tile_of $pin]\t[ps $early]\t[ps $late]\t$port"
      incr counted
    }
  }
}
close $arrivals
fact registers $counted

fact complete 1
close $summary
file rename -force $out/summary.part $out/summary.tsv
