# ============================================================================
# 5_cts.tcl
# Tile clock tree, port budgets on it, repair
# ============================================================================
source flow/common/flow.tcl
source flow/common/clock_report.tcl

open_stage [file join [flow_env BUILD] 4_place.odb]
set reports [file join [flow_env BUILD] reports]

# ============================================================================
# Clock tree
# ============================================================================
# The platform takes clock wires at 51 ohm/um; the tree's trunk runs on M5, 19 ohm/um
set_wire_rc -clock -layer M5

# LVT buffers against the tile's 220 ps of the 640 ps insertion: 161 ps mean at SS (5_cts.latency.rpt)
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Skew bounded, else the builder spends it on timing: port registers must sit within 30 ps of the
# mean at SS and FF (design review, DR-12); the entry gates came out within 12 ps (5_cts.latency.rpt)
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -max_skew 30

report_cts -out_file [file join $reports 5_cts.tree.rpt]

# ============================================================================
# Port budgets on the built tree
# ============================================================================
# The budgets count from the mean register arrival, which only the built tree gives
set ::clock_tree_built 1
read_sdc [flow_env SDC]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_spread [file join $reports 5_cts.latency.rpt] core_clk {
  write_port   wr_*
  tag_register tag_*
  free_count   free_q*
  issue        iss_*
  payload      g_entry*payload_q*
}

# ============================================================================
# Repair, setup at the slow corner and hold at the fast one
# ============================================================================
# Hold margin 5 ps. Register-to-register ends read the same flat as alone (runs 07, every u_tile0
# end at FF within 0.02 ps); the flat difference lies at the ports, which the SDC's minimum input
# delays carry. The margin covers this stage's estimate against extraction: 10 ps here left 8.3 ps
# at sign-off (tile run 07)
repair_timing -setup -hold -hold_margin 5
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_corners_to [file join $reports 5_cts.timing.rpt]
report_clock_skew -digits 1 > [file join $reports 5_cts.skew.rpt]
report_clock_latency -digits 1 >> [file join $reports 5_cts.skew.rpt]
report_size [file join $reports 5_cts.size.rpt] cts

# ============================================================================
# Checkpoint
# ============================================================================
save_stage 5_cts
