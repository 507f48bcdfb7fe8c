# ============================================================================
# readback_chip.tcl
# Hand-off abstract and timing models read back as the chip reads them
# ============================================================================
# Environment: KIT_LEFS, LEF (vagos_disp abstract), LIBS_SS, LIBS_TT, LIBS_FF (kit Liberty),
#              MODEL_SS, MODEL_TT, MODEL_FF (vagos_disp models), CHIP (netlist holding vagos_disp
#              once), OUT (result table)
# The chip's view: the block is a LEF macro with a Liberty cell at each corner, placed once in a
# chip netlist and timed there with an ideal environment. Each check's row is written, then a
# failed check ends the session with an error.
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "readback_chip: environment variable $name is not set"
  }
  return $::env($name)
}
foreach name {LEF MODEL_SS MODEL_TT MODEL_FF CHIP} {
  if {![file exists [need $name]]} {
    error "readback_chip: no view at [need $name]"
  }
}

set rows {}
set failed 0
proc check {name ok figure} {
  lappend ::rows [list $name [expr {$ok ? "pass" : "FAIL"}] $figure]
  if {!$ok} {
    set ::failed 1
  }
}

foreach lef [need KIT_LEFS] {
  read_lef $lef
}
read_lef [need LEF]
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach liberty [need LIBS_$corner] {
    read_liberty -corner $corner $liberty
  }
  read_liberty -corner $corner [need MODEL_$corner]
}
read_verilog [need CHIP]
link_design chip

# ============================================================================
# The abstract
# ============================================================================
set block [ord::get_db_block]
set inst [$block findInst u_disp]
set master [expr {$inst eq "NULL" ? "NULL" : [$inst getMaster]}]
check "instance u_disp" [expr {$master ne "NULL" && [$master getName] eq "vagos_disp" && [$master isBlock]}] \
  [expr {$master eq "NULL" ? "missing" : "[$master getName], CLASS [$master getType]"}]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
check "outline" [expr {$master ne "NULL"}] [format "%.3f x %.3f um" [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]

set signal {}
set supply [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers {}
    set pads 0
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend layers [[$geometry getTechLayer] getName]
        incr pads
      }
    }
    dict set supply [$mterm getName] "$pads pads on [lsort -unique $layers]"
  } else {
    lappend signal [$mterm getName]
  }
}
check "supply pins" [expr {[lsort [dict keys $supply]] eq {VDD VDD_SW VSS}}] [join [lmap {n v} $supply { string cat "$n " $v }] ", "]
set unconnected 0
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
    incr unconnected
  }
}
check "signal pins" [expr {[llength $signal] > 0 && $unconnected == 0}] "[llength $signal] in the LEF, $unconnected left unconnected by the chip netlist"

# ============================================================================
# The models: one cell a corner, the LEF's pins, timed
# ============================================================================
set lef_pins [lsort $signal]
foreach corner $corners {
  set library vagos_disp_[string tolower $corner]
  set cell [get_lib_cells -quiet $library/vagos_disp]
  if {![llength $cell]} {
    check "model $corner" 0 "no cell vagos_disp in library $library"
    continue
  }
  set lib_pins [lsort [lmap pin [get_lib_pins $library/vagos_disp/*] { get_property $pin name }]]
  set bits {}
  foreach pin $lib_pins {
    lappend bits $pin
  }
  set missing [llength [lmap name $lef_pins { if {$name in $lib_pins} continue; set name }]]
  check "model $corner pins" [expr {$missing == 0}] "[llength $lib_pins] Liberty pins; $missing LEF pins without one"
}

# Clocks on the chip's pins, ideal ports: the worst path through the model at each corner
create_clock -name core_clk -period 833.3 [get_ports clk]
create_clock -name rp_clk -period 5000 [get_ports rp_clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports {clk rp_clk}]]
set_output_delay 0 -clock core_clk [all_outputs]
foreach corner $corners {
  set setup [llength [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -endpoint_path_count 1]]
  set hold [llength [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1]]
  check "timed at $corner" [expr {$setup > 0 && $hold > 0}] \
    "$setup setup and $hold hold endpoints through the model, every port at 0 ps (arcs present; not a budget check)"
}

set channel [open [need OUT] w]
puts $channel "check\tresult\tfigure"
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
puts [exec cat [need OUT]]
if {$failed} {
  error "readback_chip: a check failed, see [need OUT]"
}
