# ============================================================================
# liberty.tcl
# Hand-off timing model of vagos_disp at one corner
# ============================================================================
# Environment: KIT_LEFS, TILE_LEF, LIBS (kit Liberty of the corner, the tile's last), CORNER (SS, TT
#              or FF), NETLIST (the hand-off's top netlist), SPEF (its parasitics of the corner), SDC
#              (the flow's constraints), MODEL_SDC (the copy to write without drivers), OUT (Liberty)
# The flow's SDC is the one the tile's views come from too: scan_en and test_mode are free in it,
# so the model keeps the shift paths' arcs, and the chip's own case analysis selects the mode.
# One corner a session: with several loaded, every arc takes the slow clock-to-output, which hides
# hold at the chip ('signoff help closing', asap7).
source flow/common/flow.tcl

set corner [flow_env CORNER]
set out [flow_env OUT]
file mkdir [file dirname $out]

# The clock ports' driving cells would count into every arc (25 ps on ASAP7, 'signoff help
# closing'), so the model's SDC is the flow's without any set_driving_cell line: the chip
# applies its own drivers through the model's slew tables
set sdc [flow_env MODEL_SDC]
file mkdir [file dirname $sdc]
set original [open [flow_env SDC] r]
set copy [open $sdc w]
set dropped 0
foreach line [split [read $original] "\n"] {
  if {[string match "set_driving_cell*" [string trimleft $line]]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $original
close $copy
if {$dropped == 0} {
  error "liberty: no set_driving_cell line found in [flow_env SDC]; the filter no longer matches it"
}

# ============================================================================
# Design: the final netlist with the tile's abstract of the same corner
# ============================================================================
foreach lef [concat [flow_env KIT_LEFS] [flow_env TILE_LEF]] {
  read_lef $lef
}
foreach liberty [flow_env LIBS] {
  read_liberty $liberty
}
read_verilog [flow_env NETLIST]
link_design vagos_disp

# Budgets from the mean arrival of the extracted tree: constraints, SPEF, then the constraints
# again once the tree is timed, as the flow's time_routed does
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef [flow_env SPEF]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# The least hold ends without the inputs' driving cell: the chip's drive obligation rests on them
# (vagos-disp Integration Notes, sections 7 and 8.2)
report_checks -path_delay min -format end -group_path_count 3
report_checks -path_delay min -path_group core_clk

# ============================================================================
# Liberty
# ============================================================================
write_timing_model -library_name vagos_disp_[string tolower $corner] -cell_name vagos_disp $out
puts "liberty: wrote $out"
