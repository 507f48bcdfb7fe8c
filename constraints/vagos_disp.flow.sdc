# ============================================================================
# vagos_disp.flow.sdc
# Top constraints for the layout flow, scan pins free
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

# Test controls left free, so that shift and bypass paths are timed and repaired too. They
# change only while the clocks stand between shift and capture, so their delay counts from the
# clock edge; scan_en also reaches the issue outputs through the clamp control.
set_input_delay  {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay  {*}$core -min 0 [get_ports {scan_en test_mode}]

# scan_en reaches the issue outputs only through the clamp control (iso AND NOT scan_en). In
# func and func_swoff scan_en is held at 0 by case analysis, and in shift this path is timed at
# the 10 ns shift clock by the shift constraints, so the functional output budget does not apply
# to it. Found at the trial placement: scan_en to iss_valid_o[6], -63 ps (4_place.timing.rpt).
set_false_path -from [get_ports scan_en] -to [get_ports {iss_valid_o[*] iss_op_o[*]}]

# scan_en into the register port's rp_clk scan flops (SE): launched on core_clk, it fell under the
# core_clk to rp_clk bound below, which is for the synchronised done and the held read data, and
# missed it at global route by 16.3 ps (scan_en to u_rp_front.rdata_q[24]/SE, 6_grt.timing.rpt).
# scan_en changes only while the clocks stand, and sign-off's modes hold these pins by case analysis
# (scan_en at 0 in func and func_swoff, the scan flops' SE pins at 1 in shift), so no mode times this path. The flow still times it, at one
# rp_clk period, the budget of the register port's other inputs: a false path left these 55
# endpoints untimed, which the endpoint check fails (endpoints.py, vagos_disp). The port is more
# specific than the clock, so this bound replaces the crossing bound here. Hold falls under the
# asynchronous clocks' hold exception below, as in every mode
set_max_delay 5000 -from [get_ports scan_en] -to [get_clocks rp_clk]

# Scan pins at the issue budget
set_input_delay  {*}$core -max 375 [get_ports {scan_in[0:30]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_in[0:30]}]
set_output_delay {*}$core -max 375 [get_ports {scan_out[0:30]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[0:30]}]

# Chain 31 holds the register port's flops, on rp_clk
set_input_delay  {*}$rp -max 375 [get_ports {scan_in[31]}]
set_input_delay  {*}$rp -min 0   [get_ports {scan_in[31]}]
set_output_delay {*}$rp -max 375 [get_ports {scan_out[31]}]
set_output_delay {*}$rp -min 0   [get_ports {scan_out[31]}]

# Reset, asynchronous at the pin. It also gets a minimum delay on rp_clk, as the shift constraints
# give it, so that hold repair covers the pin into the register port's flops and its synchroniser.
# No maximum on rp_clk: the rp_clk to core_clk bound below would then time the pin into every core
# register without the capture clock's latency (-61 ps at rdata_q, 5_cts log of this change's first
# run), a path that func times on core_clk alone
set_input_delay  {*}$core -max 0 [get_ports rst_n]
set_input_delay  {*}$core -min 0 [get_ports rst_n]
set_input_delay  {*}$rp   -min 0 -add_delay [get_ports rst_n]

# ============================================================================
# Crossings
# ============================================================================
# Reset pin to the first stage of each reset synchroniser: asynchronous in func, so one core
# period delivers the pin to both synchronisers within one core cycle. Hold stays timed: in shift
# the tester drives the pin on both clocks with a minimum delay of 0, and with hold left out here
# the pin missed it into both first stages by up to 35 ps at FF (top run 03, shift hold).
set_max_delay 833.3 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_core_rst_sync.stage1_q*/D u_rp_rst_sync.stage1_q*/D}] ;# reset pin to synchronisers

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
