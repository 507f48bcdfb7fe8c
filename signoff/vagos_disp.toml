# ============================================================================
# vagos_disp.toml
# Sign-off configuration of the dispatch top
# ============================================================================
include = ["signoff/vagos_disp.limits.toml", "signoff/vagos_disp.bumps.toml"]
design = "design.json"

[files]
synth = "build/vagos_disp/1_synth.v"
def = "build/vagos_disp/final.def"
gds = "build/vagos_disp/final.gds"

[[macro]]
name = "vagos_tile"
lef = "build/vagos_tile/abstract/vagos_tile.lef"
gds = "build/vagos_tile/final.gds"
lib = { slow = "build/vagos_tile/abstract/vagos_tile_ss.lib", typical = "build/vagos_tile/abstract/vagos_tile_tt.lib", fast = "build/vagos_tile/abstract/vagos_tile_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/vagos_disp.func.sdc"]

[[mode]]
name = "func_swoff"
sdc = ["constraints/vagos_disp.func_swoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vagos_disp.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the layout flow"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "func_swoff"]
reason = "asynchronous reset pin, two-flop synchroniser in each clock domain"

# ============================================================================
# Port budgets beyond the locked ones
# ============================================================================
# Scan ports in functional mode: timed like the other core_clk ports
[[timing.port]]
name = "scan_*"
modes = ["func", "func_swoff"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# Shift at 100 MHz: a fifth of the 10 ns period each side
[[timing.port]]
name = ["disp_*", "res_*", "iss_*", "rp_*", "scan_*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ============================================================================
# Power and the committed bump list
# ============================================================================
[power]
mode = "func"

[[rebuilt]]
committed = "signoff/vagos_disp.bumps.toml"
built = "build/vagos_disp/vagos_disp.bumps.toml"
