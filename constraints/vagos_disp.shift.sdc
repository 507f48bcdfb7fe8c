# ============================================================================
# vagos_disp.shift.sdc
# Top constraints, scan shift at 100 MHz, ps and fF
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name rp_clk   -period 10000 [get_ports rp_clk]

set_clock_uncertainty -setup 25 [get_clocks {core_clk rp_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk rp_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Mode
# ============================================================================
# Shift: every scan flop loads its scan input, reset taken straight from the pin. The shift case is
# set on the scan flops' own SE pins, not on scan_en: scan_en is also the test enable of the eight
# tile clock gates (and of each tile's entry gates), and the timer gives a clock gate whose SE is held
# at 1 no clock at its output, which would leave the tiles, their chains and the chain links into and
# out of them untimed. With SE free the gates pass the clock in either state, as they do in shift.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"] ;# scan flops shift
set_case_analysis 1 [get_ports test_mode] ;# reset straight from the pin

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk rp_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets from the mean clock arrival
# ============================================================================
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set rp   [at_mean_arrival rp_clk]

# Every port a fifth of the shift period each way, on its chain's clock

# Dispatch, result tags and issue
set_input_delay  {*}$core -max 2000 [get_ports {disp_valid_i[*] disp_slot_i[*] res_valid_i[*] res_tag_i[*]}]
set_input_delay  {*}$core -min 0    [get_ports {disp_valid_i[*] disp_slot_i[*] res_valid_i[*] res_tag_i[*]}]
set_output_delay {*}$core -max 2000 [get_ports {disp_stall_o[*] iss_valid_o[*] iss_op_o[*]}]
set_output_delay {*}$core -min 0    [get_ports {disp_stall_o[*] iss_valid_o[*] iss_op_o[*]}]

# Register port
set_input_delay  {*}$rp -max 2000 [get_ports {rp_req_i rp_we_i rp_addr_i[*] rp_wdata_i[*]}]
set_input_delay  {*}$rp -min 0    [get_ports {rp_req_i rp_we_i rp_addr_i[*] rp_wdata_i[*]}]
set_output_delay {*}$rp -max 2000 [get_ports {rp_ack_o rp_rdata_o[*]}]
set_output_delay {*}$rp -min 0    [get_ports {rp_ack_o rp_rdata_o[*]}]

# Test controls: scan_en, free here, reaches the clock gates and the clamp control at a fifth of
# the shift period as the other ports; test_mode is held above
set_input_delay  {*}$core -max 2000 [get_ports scan_en]
set_input_delay  {*}$core -min 0    [get_ports scan_en]
set_input_delay  {*}$core -max 300  [get_ports test_mode]
set_input_delay  {*}$core -min 0    [get_ports test_mode]

# Scan chains 0 to 30 on core_clk, 31 on rp_clk
set_input_delay  {*}$core -max 2000 [get_ports {scan_in[0:30]}]
set_input_delay  {*}$core -min 0    [get_ports {scan_in[0:30]}]
set_output_delay {*}$core -max 2000 [get_ports {scan_out[0:30]}]
set_output_delay {*}$core -min 0    [get_ports {scan_out[0:30]}]
set_input_delay  {*}$rp -max 2000 [get_ports {scan_in[31]}]
set_input_delay  {*}$rp -min 0    [get_ports {scan_in[31]}]
set_output_delay {*}$rp -max 2000 [get_ports {scan_out[31]}]
set_output_delay {*}$rp -min 0    [get_ports {scan_out[31]}]

# Reset: test_mode takes it around the synchronisers to every flop, driven with the chains
set_input_delay  {*}$core -max 2000 [get_ports rst_n]
set_input_delay  {*}$core -min 0    [get_ports rst_n]
set_input_delay  {*}$rp -max 2000 -add_delay [get_ports rst_n]
set_input_delay  {*}$rp -min 0    -add_delay [get_ports rst_n]

# ============================================================================
# Crossings
# ============================================================================
# Register port, rp_clk to core_clk: the request level passes a two-flop synchroniser and the
# fields (we, addr, wdata) are loaded at the edge at which the request flop rises and held to the
# next request. The core reads them two core edges after the first edge that sees the request, so
# they stand for two core periods, and the functional core period (833.3 ps) on every path settles
# them a cycle early. After every reset of the front end a flush on the reset fields, loaded at P3,
# drains a request that the core's synchroniser may still hold from before a reset of the register
# port alone, so every request the core performs crossed after its fields were loaded. Register to
# register only: the reset pin is timed on both clocks in shift.
set_max_delay 833.3 -ignore_clock_latency -from [all_registers -clock rp_clk] -to [all_registers -clock core_clk] ;# synchronised request, held fields
set_false_path -hold -from [all_registers -clock rp_clk] -to [all_registers -clock core_clk] ;# asynchronous clocks

# Register port, core_clk to rp_clk: the done level passes a two-flop synchroniser and the read
# data is loaded by each access and held to the next, through a core reset. The front end loads
# the data two rp_clk edges after done arrives, so the same 833.3 ps bound leaves the data
# settled long before it is loaded.
set_max_delay 833.3 -ignore_clock_latency -from [all_registers -clock core_clk] -to [all_registers -clock rp_clk] ;# synchronised done, held read data
set_false_path -hold -from [all_registers -clock core_clk] -to [all_registers -clock rp_clk] ;# asynchronous clocks
