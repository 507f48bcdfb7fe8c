# ============================================================================
# 8_eco_ends.tcl
# Top hold ends under margin in shift mode, on the routed and extracted database, for the ECO
# ============================================================================
# Environment: SDC (the shift mode's), CORNERS slow fast, ROUTE_SPEF (6_route.spef), HOLD_ENDS_OUT
# A session of its own: the ECO times func with the flow's SDC, and a second SDC read into that
# session would add to the first rather than replace it
source flow/common/flow.tcl
source flow/vagos_disp/eco_ends.tcl

set build [flow_env BUILD]
read_views 0
read_db [file join $build 6_route.odb]
read_sdc [flow_env SDC]
source [flow_env KIT_RC]
set_propagated_clock [all_clocks]
read_spef [flow_env ROUTE_SPEF]

# Budgets from the mean arrival on the extracted tree, as sign-off reads them
set ::clock_tree_built 1
read_sdc [flow_env SDC]
set_propagated_clock [all_clocks]

report_corners_to [file join $build reports 8_eco_ends.shift.timing.rpt]
set ends [eco_ends::short shift]
eco_ends::write $ends [flow_env HOLD_ENDS_OUT]
puts "eco_ends: [dict size $ends] ends under margin in shift"
