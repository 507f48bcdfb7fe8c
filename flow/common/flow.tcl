# ============================================================================
# flow.tcl
# Common procs of the layout stages
# ============================================================================
# Environment: KIT_LEFS, KIT_RC, KIT_DONT_USE, LIBS (one corner), SDC, BUILD
#              CORNERS (optional, e.g. "slow fast") with LIBS_SLOW, LIBS_FAST
# Procs: read_views, open_stage, open_clocked_stage, open_routed_stage, time_routed, save_stage,
#        cell_area, report_size, report_timing_to, report_corners_to, drc_count

# Environment value, or an error that names it
proc flow_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flow: environment variable $name is not set"
  }
  return $::env($name)
}

# Kit LEFs and the Liberty of one corner, or of each corner in CORNERS
proc read_views {{lefs 1}} {
  if {$lefs} {
    foreach lef [flow_env KIT_LEFS] {
      read_lef $lef
    }
  }
  if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
      foreach liberty [flow_env LIBS_[string toupper $corner]] {
        read_liberty -corner $corner $liberty
      }
    }
  } else {
    foreach liberty [flow_env LIBS] {
      read_liberty $liberty
    }
  }
  set_dont_use [flow_env KIT_DONT_USE]
}

# Checkpoint of an earlier stage, with its constraints and wire values
proc open_stage {odb} {
  read_views 0
  read_db $odb
  read_sdc [flow_env SDC]
  source [flow_env KIT_RC]
}

proc save_stage {name} {
  set path [file join [flow_env BUILD] $name.odb]
  write_db $path
  puts "flow: wrote $path"
}

# Area of the placeable cells in um2; taps left out unless asked, fillers always
proc cell_area {{with_physical 0}} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    if {!$with_physical && [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    incr count
  }
  return [list $count $area]
}

# Cells, area, core and utilisation, as one table
proc report_size {file stage} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  lassign [cell_area 0] cells area
  lassign [cell_area 1] all all_area

  # Flavours by the cell name's last part
  set flavours [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set flavour [string range $name [expr {[string last _ $name] + 1}] end]
    if {[dict exists $flavours $flavour]} {
      dict incr flavours $flavour
    }
  }

  set channel [open $file w]
  puts $channel [format "%-24s %s" stage $stage]
  puts $channel [format "%-24s %.3f x %.3f" die_um [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]
  puts $channel [format "%-24s %.3f x %.3f" core_um [expr {[$core dx] / double($units)}] [expr {[$core dy] / double($units)}]]
  puts $channel [format "%-24s %.1f" core_area_um2 $core_area]
  puts $channel [format "%-24s %d" cells $cells]
  puts $channel [format "%-24s %.1f" cell_area_um2 $area]
  puts $channel [format "%-24s %d" cells_with_taps $all]
  puts $channel [format "%-24s %.2f" utilisation_pct [expr {100.0 * $all_area / $core_area}]]
  dict for {flavour count} $flavours {
    puts $channel [format "%-24s %d" cells_$flavour $count]
  }
  close $channel

  set channel [open $file r]
  puts [read $channel]
  close $channel
}

# Setup and hold at the loaded corner: worst paths, WNS and TNS
proc report_timing_to {file {paths 5}} {
  report_checks -path_delay max -group_path_count $paths -fields {slew cap fanout input_pins} -digits 1 > $file
  report_checks -path_delay min -group_path_count $paths -fields {slew cap fanout input_pins} -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  check_setup -verbose >> $file
}

# Worst paths and slack at each loaded corner, then the worst over all
proc report_corners_to {file {paths 5}} {
  set corners [sta::scenes]
  set channel [open $file w]
  close $channel
  foreach scene $corners {
    set name [$scene name]
    report_checks -path_delay max -scenes $name -group_path_count $paths -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -scenes $name -group_path_count $paths -fields {slew cap fanout} -digits 1 >> $file
  }
  report_wns -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  check_setup -verbose >> $file
}

# Checkpoint behind the clock tree: port budgets from the mean arrival, which needs the tree timed first
#   estimate: placement, global_routing or none; clock_layer: layer whose values the clock wires take
proc open_clocked_stage {odb {estimate placement} {clock_layer ""}} {
  open_stage $odb
  if {$clock_layer ne ""} {
    set_wire_rc -clock -layer $clock_layer
  }
  set_propagated_clock [all_clocks]
  if {$estimate ne "none"} {
    estimate_parasitics -$estimate
  }
  set ::clock_tree_built 1
  read_sdc [flow_env SDC]
  set_propagated_clock [all_clocks]
}

# Markers in a router report (one 'violation type' line each); a missing report is an error
proc drc_count {file} {
  if {![file exists $file]} {
    error "flow: no router report $file"
  }
  set channel [open $file r]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# Routed checkpoint, extracted, with budgets from the mean arrival on the extracted tree
proc open_routed_stage {odb spef rules {sdc ""}} {
  read_views 0
  read_db $odb
  time_routed $spef $rules $sdc
}

# Extraction of the loaded routed design, then its constraints. The SDC is read again after extraction
# and the SPEF after it, since a load set after extraction is timed wrongly until then
proc time_routed {spef rules {sdc ""}} {
  if {$sdc eq ""} {
    set sdc [flow_env SDC]
  }
  read_sdc $sdc
  source [flow_env KIT_RC]
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
}
