# ============================================================================
# vagos_tile.flow.sdc
# Tile constraints for the layout flow, all ports
# ============================================================================

# ============================================================================
# Clock
# ============================================================================
create_clock -name core_clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets from the mean clock arrival
# ============================================================================
# Minimum input delays are the top's flat arrival at FF less a margin (Design Specification, section 9):
# write ports 74 ps -> 55, result tags 145 ps -> 130, scan_in 5 ps earlier than here -> -10
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Write ports
set_input_delay {*}$outside -max 450 [get_ports {wr_valid_i[*] wr_slot_i[*]}]
set_input_delay {*}$outside -min 55   [get_ports {wr_valid_i[*] wr_slot_i[*]}]

# Result tags
set_input_delay {*}$outside -max 300 [get_ports {res_valid_i[*] res_tag_i[*]}]
set_input_delay {*}$outside -min 130   [get_ports {res_valid_i[*] res_tag_i[*]}]

# Reset
set_input_delay {*}$outside -max 300 [get_ports rst_ni]
set_input_delay {*}$outside -min 0   [get_ports rst_ni]

# Free count
set_output_delay {*}$outside -max 400 [get_ports {free_o[*]}]
set_output_delay {*}$outside -min 0   [get_ports {free_o[*]}]

# Issue
set_output_delay {*}$outside -max 425 [get_ports {iss_valid_o iss_op_o[*]}]
set_output_delay {*}$outside -min 0   [get_ports {iss_valid_o iss_op_o[*]}]

# Scan at the core clock, so that shift paths also get repaired
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0   [get_ports scan_en]
set_input_delay {*}$outside -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -10   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
