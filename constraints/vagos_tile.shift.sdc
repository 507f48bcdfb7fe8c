# ============================================================================
# vagos_tile.shift.sdc
# Tile scan shift mode at 100 MHz
# ============================================================================

# ============================================================================
# Clock
# ============================================================================
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Mode
# ============================================================================
# Shift: every scan flop loads its scan input. The case is set on the scan flops' own SE pins, not on
# scan_en: scan_en is also the test enable of the 28 entry clock gates, and the timer gives a clock
# gate whose SE is held at 1 no clock at its output, which would leave every flop behind the gates
# untimed. With SE free the gates pass the clock in either state, as they do in shift.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"] ;# scan flops shift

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

# Scan enable, free here: to the entry clock gates' SE pins, as in the flow's constraints
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0   [get_ports scan_en]

# Scan chain ends: 3 ns of the 10 ns period on each side of the tile
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -10    [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# Functional ports keep their core-clock budgets
set_input_delay {*}$outside -max 450 [get_ports {wr_valid_i[*] wr_slot_i[*]}]
set_input_delay {*}$outside -min 55   [get_ports {wr_valid_i[*] wr_slot_i[*]}]
set_input_delay {*}$outside -max 300 [get_ports {res_valid_i[*] res_tag_i[*]}]
set_input_delay {*}$outside -min 130   [get_ports {res_valid_i[*] res_tag_i[*]}]
set_input_delay {*}$outside -max 300 [get_ports rst_ni]
set_input_delay {*}$outside -min 0   [get_ports rst_ni]
set_output_delay {*}$outside -max 400 [get_ports {free_o[*]}]
set_output_delay {*}$outside -min 0   [get_ports {free_o[*]}]
set_output_delay {*}$outside -max 425 [get_ports {iss_valid_o iss_op_o[*]}]
set_output_delay {*}$outside -min 0   [get_ports {iss_valid_o iss_op_o[*]}]
