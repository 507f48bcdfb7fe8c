# ============================================================================
# vagos_disp.func.sdc
# Top constraints, functional mode, ps and fF
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
create_clock -name core_clk -period 833.3 [get_ports clk]
create_clock -name rp_clk   -period 5000  [get_ports rp_clk]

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
# Functional mode: scan shift off, reset synchronisers in use
set_case_analysis 0 [get_ports scan_en]   ;# shift off
set_case_analysis 0 [get_ports test_mode] ;# reset through the synchronisers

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

# Dispatch, west edge
set_input_delay  {*}$core -max 330 [get_ports {disp_valid_i[*] disp_slot_i[*]}]
set_input_delay  {*}$core -min 0   [get_ports {disp_valid_i[*] disp_slot_i[*]}]
set_output_delay {*}$core -max 375 [get_ports {disp_stall_o[*]}]
set_output_delay {*}$core -min 0   [get_ports {disp_stall_o[*]}]

# Result tags, east edge
set_input_delay  {*}$core -max 450 [get_ports {res_valid_i[*] res_tag_i[*]}]
set_input_delay  {*}$core -min 0   [get_ports {res_valid_i[*] res_tag_i[*]}]

# Issue, north and south edges
set_output_delay {*}$core -max 375 [get_ports {iss_valid_o[*] iss_op_o[*]}]
set_output_delay {*}$core -min 0   [get_ports {iss_valid_o[*] iss_op_o[*]}]

# Register port
set_input_delay  {*}$rp -max 2000 [get_ports {rp_req_i rp_we_i rp_addr_i[*] rp_wdata_i[*]}]
set_input_delay  {*}$rp -min 0    [get_ports {rp_req_i rp_we_i rp_addr_i[*] rp_wdata_i[*]}]
set_output_delay {*}$rp -max 2000 [get_ports {rp_ack_o rp_rdata_o[*]}]
set_output_delay {*}$rp -min 0    [get_ports {rp_ack_o rp_rdata_o[*]}]

# Test controls, held above, still given a clock
set_input_delay  {*}$core -max 300 [get_ports {scan_en test_mode}]
set_input_delay  {*}$core -min 0   [get_ports {scan_en test_mode}]

# Scan pins idle: the chip holds scan_in and ignores scan_out, timed at the issue budget
set_input_delay  {*}$core -max 375 [get_ports {scan_in[0:30]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_in[0:30]}]
set_output_delay {*}$core -max 375 [get_ports {scan_out[0:30]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[0:30]}]

# Chain 31 holds the register port's flops, on rp_clk
set_input_delay  {*}$rp -max 375 [get_ports {scan_in[31]}]
set_input_delay  {*}$rp -min 0   [get_ports {scan_in[31]}]
set_output_delay {*}$rp -max 375 [get_ports {scan_out[31]}]
set_output_delay {*}$rp -min 0   [get_ports {scan_out[31]}]

# Reset, asynchronous at the pin
set_input_delay  {*}$core -max 0 [get_ports rst_n]
set_input_delay  {*}$core -min 0 [get_ports rst_n]

# ============================================================================
# Crossings
# ============================================================================
# Reset pin to the first stage of each reset synchroniser: asynchronous, so no hold check. One
# core period delivers the pin to both synchronisers within one core cycle.
set_max_delay 833.3 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_core_rst_sync.stage1_q*/D u_rp_rst_sync.stage1_q*/D}] ;# reset pin to synchronisers
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_core_rst_sync.stage1_q*/D u_rp_rst_sync.stage1_q*/D}] ;# asynchronous pin

# Register port, rp_clk to core_clk: the request level passes a two-flop synchroniser and the
# fields (we, addr, wdata) are loaded at the edge at which the request flop rises and held to the
# next request. The core reads them two core edges after the first edge that sees the request, so
# they stand for two core periods, and one core period (833.3 ps) on every path settles them a
# cycle early. After every reset of the front end a flush on the reset fields, loaded at P3,
# drains a request that the core's synchroniser may still hold from before a reset of the register
# port alone, so every request the core performs crossed after its fields were loaded.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks rp_clk] -to [get_clocks core_clk] ;# synchronised request, held fields
set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks core_clk] ;# asynchronous clocks

# Register port, core_clk to rp_clk: the done level passes a two-flop synchroniser and the read
# data is loaded by each access and held to the next, through a core reset. The front end loads
# the data two rp_clk edges after done arrives, so the same 833.3 ps bound leaves the data
# settled long before it is loaded.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rp_clk] ;# synchronised done, held read data
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rp_clk] ;# asynchronous clocks
