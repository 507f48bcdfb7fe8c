# ============================================================================
# scan_flush.mk
# Scan flush of every chain on the final netlist
# ============================================================================
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3

SCAN_FLUSH_DIR   := tb/netlist/scan_flush
SCAN_FLUSH_BUILD := build/scan_flush

# Routed netlists and chain orders where the layout flow leaves them; never rebuilt here
SCAN_FLUSH_TOP       := build/vagos_disp/final.v
SCAN_FLUSH_TILE      := build/vagos_tile/final.v
SCAN_FLUSH_TOP_SCAN  := build/vagos_disp/4_place.scan
SCAN_FLUSH_TILE_SCAN := build/vagos_tile/4_place.scan
SCAN_FLUSH_MODELS    := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

# Cell classes (buffer, inverter, flop, clock gate) from the Liberty files the layout flow reads
include flow/common/kit.mk
SCAN_FLUSH_LIBERTY ?= $(LIBS_SS)

SCAN_FLUSH_INPUTS := $(SCAN_FLUSH_TOP) $(SCAN_FLUSH_TILE) $(SCAN_FLUSH_TOP_SCAN) $(SCAN_FLUSH_TILE_SCAN) \
                     $(SCAN_FLUSH_MODELS) $(SCAN_FLUSH_DIR)/scan_flush.py $(SCAN_FLUSH_DIR)/scan_flush_tb.sv \
                     tb/netlist/kit_cells.py $(SCAN_FLUSH_LIBERTY)

# The four-state netlist simulator's command line stands in tools/tools.mk
SCAN_FLUSH_RUN = $(PYTHON) $(SCAN_FLUSH_DIR)/scan_flush.py \
  --top $(SCAN_FLUSH_TOP) --tile $(SCAN_FLUSH_TILE) \
  --top-scan $(SCAN_FLUSH_TOP_SCAN) --tile-scan $(SCAN_FLUSH_TILE_SCAN) \
  --bench $(SCAN_FLUSH_DIR)/scan_flush_tb.sv --platform $(PLATFORM_DIR) --liberty $(SCAN_FLUSH_LIBERTY) \
  --simulator "$(SIMULATE_NETLIST)"

.PHONY: scan-flush scan-flush-fault

scan-flush: $(SCAN_FLUSH_BUILD)/scan_flush.rpt

# The table is kept only when every chain passes
$(SCAN_FLUSH_BUILD)/scan_flush.rpt: $(SCAN_FLUSH_INPUTS)
	@test -n "$(SIMULATE_NETLIST)" || { echo "scan-flush: SIMULATE_NETLIST is not set (tools/tools.mk)"; exit 1; }
	@test -n "$(SCAN_FLUSH_MODELS)" || { echo "scan-flush: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(SCAN_FLUSH_BUILD)
	$(SCAN_FLUSH_RUN) --build $(SCAN_FLUSH_BUILD) --report $@

# Bad input: a copy with the clamps' scan_en term tied off; expected to fail on the east chains
scan-flush-fault: $(SCAN_FLUSH_INPUTS)
	@test -n "$(SIMULATE_NETLIST)" || { echo "scan-flush-fault: SIMULATE_NETLIST is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(SCAN_FLUSH_BUILD)
	$(SCAN_FLUSH_RUN) --build $(SCAN_FLUSH_BUILD) --fault
