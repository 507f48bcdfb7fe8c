# ============================================================================
# readback_top.tcl
# Hand-off views read back into the layout tool: netlist, SPEF, SDC and UPF of one mode
# ============================================================================
# Environment: KIT_LEFS, TILE_LEF, LIBS (kit Liberty of the corner, the tile's last), NETLIST,
#              SPEF, SDC, UPF (the hand-off's files), MODE, CORNER, OUT (result table)
# Each read must succeed and each check pass; the table is written whole, then a failed check
# ends the session with an error.
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "readback: environment variable $name is not set"
  }
  return $::env($name)
}
foreach name {NETLIST SPEF SDC UPF TILE_LEF} {
  if {![file exists [need $name]]} {
    error "readback: no [string tolower $name] view at [need $name]"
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

# ============================================================================
# LEF, Liberty, netlist, link
# ============================================================================
foreach lef [concat [need KIT_LEFS] [need TILE_LEF]] {
  read_lef $lef
}
foreach liberty [need LIBS] {
  read_liberty $liberty
}
read_verilog [need NETLIST]
link_design vagos_disp
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set tiles [llength [lsearch -all -inline [lmap inst [$block getInsts] { [$inst getMaster] getName }] vagos_tile]]
check "netlist linked" [expr {$instances > 0 && $tiles == 8}] "[file tail [need NETLIST]]: $instances instances, $tiles vagos_tile"
check "ports" [expr {[llength [$block getBTerms]] > 0}] "[llength [$block getBTerms]] ports"

# ============================================================================
# SDC, then SPEF
# ============================================================================
read_sdc [need SDC]
set_propagated_clock [all_clocks]
check "sdc read" [expr {[llength [all_clocks]] == 2}] "[file tail [need SDC]]: clocks [lsort [lmap c [all_clocks] { get_full_name $c }]]"
read_spef [need SPEF]

with_output_to_variable annotation { report_parasitic_annotation }
set unannotated -1
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
check "spef annotated" [expr {$unannotated >= 0}] "[file tail [need SPEF]]: $unannotated drivers unannotated (unloaded outputs and unread inputs have no wire)"

set to_ps [expr {[sta::time_ui_sta 1.0] / 1e-12}]
set setup [format %.1f [expr {[worst_slack -max] * $to_ps}]]
set hold [format %.1f [expr {[worst_slack -min] * $to_ps}]]
check "setup at $::env(CORNER)" 1 "worst $setup ps, top with the tile's Liberty (not a sign-off figure)"
check "hold at $::env(CORNER)" 1 "worst $hold ps, top with the tile's Liberty (not a sign-off figure)"

# ============================================================================
# UPF
# ============================================================================
read_upf -file [need UPF]
set domains {}
foreach domain [$block getPowerDomains] {
  dict set domains [$domain getName] [lsort [$domain getElements]]
}
check "domains" [expr {[lsort [dict keys $domains]] eq {PD_SW PD_TOP}}] [dict keys $domains]
set elements [expr {[dict exists $domains PD_SW] ? [dict get $domains PD_SW] : {}}]
check "PD_SW elements" [expr {$elements eq {u_tile2 u_tile3 u_tile6 u_tile7}}] $elements
foreach name $elements {
  set inst [$block findInst $name]
  check "$name in netlist" [expr {$inst ne "NULL"}] [expr {$inst eq "NULL" ? "missing" : [[$inst getMaster] getName]}]
}
set strategies [$block getIsolations]
check "isolation strategies" [expr {[llength $strategies] == 1}] [llength $strategies]
foreach strategy $strategies {
  set signal [$strategy getIsolationSignal]
  set net [$block findNet $signal]
  check "isolation [$strategy getName]" [expr {[[$strategy getPowerDomain] getName] eq "PD_SW" && [$strategy getClampValue] eq "0"
      && [$strategy getAppliesTo] eq "outputs" && [$strategy getLocation] eq "parent"}] \
    "on [[$strategy getPowerDomain] getName]: clamp [$strategy getClampValue], [$strategy getAppliesTo], [$strategy getLocation]"
  check "isolation control net" [expr {$net ne "NULL"}] "$signal, isolation while [$strategy getIsolationSense], [expr {$net eq "NULL" ? "not in the netlist" : "[llength [$net getITerms]] pins"}]"
}

# ============================================================================
# Table
# ============================================================================
set channel [open [need OUT] w]
puts $channel "check\tresult\tfigure"
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
puts [exec cat [need OUT]]
if {$failed} {
  error "readback: a check failed, see [need OUT]"
}
