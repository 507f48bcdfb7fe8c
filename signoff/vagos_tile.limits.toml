# vagos_tile (scheduler tile, hardened, placed eight times): limits from the requirements.
# Port budgets of the tile are the implementation's split of the top's and are not locked.
kind = "block"
kit = "asap7"
cells = 62000                      # ceiling: twice the tile's own estimate of 31,000 instances

[limits]
ir_drop_pct = 0.5                  # tile share, its pins to its cells; with the top's 1.9: 2.4% at 1.0x peak = 3% at 1.25x

[routing]
top_layer = "M6"                   # tiles use M1 to M6
top_supply_layer = "M6"

[timing]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333                 # 1.2 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.025]    # hold 8 ps, setup 25 ps

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: core for 68% of the routed cells and taps (3,151 um2), four rows of margin each side
max = 4950.0
