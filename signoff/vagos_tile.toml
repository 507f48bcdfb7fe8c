# ============================================================================
# vagos_tile.toml
# Sign-off configuration of the scheduler tile
# ============================================================================
include = "signoff/vagos_tile.limits.toml"
design = "designs/vagos_tile.json"

[files]
synth = "build/vagos_tile/1_synth.v"
def = "build/vagos_tile/final.def"
gds = "build/vagos_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vagos_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vagos_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the layout flow"

# ============================================================================
# Port budgets: the tile's split of the top's (the specification, tile ports)
# ============================================================================
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

# Minimum input delays: the top's flat arrival at FF less a margin (the specification, tile ports)
[[timing.port]]
name = "wr_*"
input_ns = [0.055, 0.45]

[[timing.port]]
name = "res_*"
input_ns = [0.13, 0.30]

[[timing.port]]
name = "rst_ni"
input_ns = [0.0, 0.30]

[[timing.port]]
name = "free_o*"
output_ns = [0.0, 0.40]

[[timing.port]]
name = "iss_*"
output_ns = [0.0, 0.425]

# Scan ports: in functional mode as the write ports and the free count; in shift, 3.0 ns of the
# 10 ns period outside the tile, of which the top's own share is 2.0 ns
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.01, 0.45]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.01, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# Scan enable in shift: free, to the entry clock gates' test enable, from the top's scan_en pin
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
