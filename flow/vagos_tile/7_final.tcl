# ============================================================================
# 7_final.tcl
# Tile hand-off: DEF, database, netlist, GDS, SPEF, reports
# ============================================================================
# Environment: ROUTED (6_route or 8_eco), KIT_GDS (cell layouts), KIT_LYT (stream layer map),
#              KIT_RCX (extraction rules)
source flow/common/flow.tcl
source flow/common/clock_report.tcl

set build [flow_env BUILD]
read_views 0
read_db [file join $build [flow_env ROUTED].odb]
set reports [file join $build reports]

# Cells and fill added by the flow on their supplies
global_connect

# ============================================================================
# Layout files, before extraction, which drops the router's patches
# ============================================================================
save_stage final
write_def [file join $build final.def]

# Logic cells only: taps and fillers have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $build final.v]

write_gds \
  -tech [flow_env KIT_LYT] \
  -cells [flow_env KIT_GDS] \
  [file join $build final.gds]

# ============================================================================
# Extraction and timing at both corners
# ============================================================================
time_routed [file join $build final.spef] [flow_env KIT_RCX]
write_sdc [file join $build final.sdc]

report_corners_to [file join $reports 7_final.timing.rpt] 10
report_failing_paths -format tsv -slack_max 0 -file [file join $reports 7_final.failing.tsv]
report_clock_skew -digits 1 > [file join $reports 7_final.skew.rpt]
report_clock_skew -hold -digits 1 >> [file join $reports 7_final.skew.rpt]
report_clock_latency -digits 1 >> [file join $reports 7_final.skew.rpt]
report_clock_spread [file join $reports 7_final.latency.rpt] core_clk {
  write_port   wr_*
  tag_register tag_*
  free_count   free_q*
  issue        iss_*
  payload      g_entry*payload_q*
}
report_wire_length -summary -detailed_route > [file join $reports 7_final.wire.rpt]
report_size [file join $reports 7_final.size.rpt] final
