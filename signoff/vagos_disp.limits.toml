# vagos_disp (top level): limits from the requirements.
kind = "block"
kit = "asap7"
cells = 54000                      # ceiling: twice the top's own estimate of 27,000 instances

[limits]
ir_drop_pct = 1.9                  # top share, bumps to tile pins and top cells; with the tile's 0.5: 2.4% at 1.0x peak = 3% at 1.25x (static drop is linear in current)

[routing]
top_layer = "M7"                   # top signals up to M7
top_supply_layer = "M9"            # M8 and M9 carry power only

[timing]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["func", "func_swoff"]
period_ns = 0.8333                 # 1.2 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.025]    # hold 8 ps, setup 25 ps

[[timing.clock]]
name = "rp_clk"
modes = ["func", "func_swoff"]
period_ns = 5.0                    # register port at 200 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "disp_*"
modes = ["func", "func_swoff"]
input_ns = [0.0, 0.330]            # dispatch slots and valid
output_ns = [0.0, 0.375]           # stall

[[timing.port]]
name = "res_*"
modes = ["func", "func_swoff"]
input_ns = [0.0, 0.450]            # result tags

[[timing.port]]
name = "iss_*"
modes = ["func", "func_swoff"]
output_ns = [0.0, 0.375]           # issue

[[timing.port]]
name = "rp_*"
modes = ["func", "func_swoff"]
input_ns = [0.0, 2.0]              # register port, on rp_clk
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["clk", "rp_clk"]
driver = "BUFx8_ASAP7_75t_R"       # clock spine end and register-port clock source

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"       # neighbouring blocks of the core, every mode
load_ff = 5.0

[[goal]]
figure = "bench_dispatch_per_cycle"   # FIGURE dispatch_per_cycle, workload run: ops spread across the queues
min = 8.0

[[goal]]
figure = "bench_issue_per_cycle"      # FIGURE issue_per_cycle, workload run
min = 8.0

[[goal]]
figure = "die_area_um2"               # outline fixed at RTL freeze: 2:1 around eight tiles at 68%, channels of 10 um at most, the spine that its wires need
max = 81700.0
