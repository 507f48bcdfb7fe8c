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

# Register port: four-phase handshake between rp_clk and core_clk (vagos-disp Ports and
# Registers, section 8; vagos-disp Integration Notes, section 3)
[[crossing]]
scheme = "synchroniser"
from = ["u_rp_front.req_q", "u_regs.done_q"]
reason = "request and done levels, each through a two-flop synchroniser in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_rp_front.we_q", "u_rp_front.addr_q", "u_rp_front.wdata_q"]
reason = "request fields, loaded at the edge at which the request flop rises and held to the next request; the core_clk register file reads them two core edges after the first edge that sees the request, so they stand for two core periods; after every reset of the front end a flush on the reset fields, loaded at P3, drains a request the core's synchroniser may still hold from before a reset of the register port alone"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q"]
to = ["u_rp_front.rdata_q"]
reason = "read data, loaded by each access and held to the next, through a core reset; the front end loads it only at the edge that sees the synchronised done"

# ============================================================================
# Netlist structure
# ============================================================================
[[allow]]
what = "unread_input"
names = ["rp_wdata_i[10]", "rp_wdata_i[11]", "rp_wdata_i[14]", "rp_wdata_i[15]", "rp_wdata_i[16]",
  "rp_wdata_i[17]", "rp_wdata_i[18]", "rp_wdata_i[19]", "rp_wdata_i[20]", "rp_wdata_i[21]",
  "rp_wdata_i[22]", "rp_wdata_i[23]", "rp_wdata_i[24]", "rp_wdata_i[25]", "rp_wdata_i[26]",
  "rp_wdata_i[27]", "rp_wdata_i[28]", "rp_wdata_i[29]", "rp_wdata_i[30]", "rp_wdata_i[31]"]
reason = "no register field sits on these write-data bits: the east queues' qen bits [11:10] and [15:14] are read-only zero and bits [31:16] hold no writable field (vagos-disp Ports and Registers, section 8.3)"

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

# ============================================================================
# Unit bench of the STALL_CNT counter
# ============================================================================
# vagos_stall_cnt at WIDTH 8 and SEGMENT_W 2, where the hold at all ones and the carries between
# segments are reached. Its dut is the counter, not the top: the coverage and mutant checks run it,
# but the mutant check mutates a flattened vagos_disp, so this bench simulates the counter unmutated
# and catches no mutant
[[extra_bench]]
top = "vagos_stall_cnt_tb"
files = ["tb/vagos_stall_cnt_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
