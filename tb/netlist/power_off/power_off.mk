# ============================================================================
# power_off.mk
# Four-state east power-off run on the routed netlists
# ============================================================================

PYTHON       ?= python3
THREADS      ?= 4
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

POWER_OFF_DIR    := tb/netlist/power_off
POWER_OFF_BUILD  := build/power_off
POWER_OFF_SEED   ?= 1
POWER_OFF_ARGS   ?=
POWER_OFF_TOP    ?= build/vagos_disp/final.v
POWER_OFF_TILE   ?= build/vagos_tile/final.v
POWER_OFF_LIMIT  ?= 1800
POWER_OFF_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell

POWER_OFF_BENCH := $(POWER_OFF_DIR)/power_off_tb.sv
POWER_OFF_LISTS := $(POWER_OFF_BUILD)/run.f $(POWER_OFF_BUILD)/defeated.f

# Cell classes come from the Liberty files the layout flow reads (slow corner; the functions are
# those of every corner)
include flow/common/kit.mk
POWER_OFF_LIBERTY ?= $(LIBS_SS)
POWER_OFF_FILES = $(PYTHON) $(POWER_OFF_DIR)/power_off_files.py --tile $(POWER_OFF_TILE) --liberty $(POWER_OFF_LIBERTY)

.PHONY: power-off-sim power-off-defeated power-off-merged

# ============================================================================
# Run-time inputs, rewritten whenever a netlist or the bench changes
# ============================================================================
# The clamp check runs first: a top without a clamp of its own on every east output, or with a
# clamp control from the switched domain, writes no file list and fails here
$(POWER_OFF_LISTS) &: $(POWER_OFF_DIR)/power_off_files.py tb/netlist/kit_cells.py $(POWER_OFF_BENCH) $(POWER_OFF_TOP) $(POWER_OFF_TILE)
	@mkdir -p $(POWER_OFF_BUILD)
	$(POWER_OFF_FILES) --top $(POWER_OFF_TOP) --models $(POWER_OFF_MODELS) --bench $(POWER_OFF_BENCH) --out $(POWER_OFF_BUILD)

# ============================================================================
# The run: passes on exit 0 with the bench's pass line
# ============================================================================
# One simulator thread: runs on four threads stalled at a random cycle; a stalled run
# ends at POWER_OFF_LIMIT seconds and fails
power-off-sim power-off-defeated: THREADS := 1

power-off-sim: $(POWER_OFF_BUILD)/run.f
	@test -n "$(SIMULATE_NETLIST)" || { echo "power-off-sim: SIMULATE_NETLIST is not set (tools/tools.mk)"; exit 1; }
	@/usr/bin/time -f "wall %e s, max rss %M kB" -o $(POWER_OFF_BUILD)/power_off.time \
	  timeout $(POWER_OFF_LIMIT) $(subst {seed},$(POWER_OFF_SEED),$(subst {files},$<,$(subst {top},power_off_tb,$(SIMULATE_NETLIST)))) $(POWER_OFF_ARGS) \
	  > $(POWER_OFF_BUILD)/power_off.log 2>&1; \
	status=$$?; \
	sed -n '/^phase /,/^always-on/p' $(POWER_OFF_BUILD)/power_off.log; \
	cat $(POWER_OFF_BUILD)/power_off.time; \
	test $$status -eq 0 && grep -q "^power-off run PASSED" $(POWER_OFF_BUILD)/power_off.log \
	  || { echo "power-off-sim: FAIL, see $(POWER_OFF_BUILD)/power_off.log"; exit 1; }

# ============================================================================
# Bad input: clamps tied to pass; passes only when the bench reports the leak
# ============================================================================
power-off-defeated: $(POWER_OFF_BUILD)/defeated.f
	@test -n "$(SIMULATE_NETLIST)" || { echo "power-off-defeated: SIMULATE_NETLIST is not set (tools/tools.mk)"; exit 1; }
	@/usr/bin/time -f "wall %e s, max rss %M kB" -o $(POWER_OFF_BUILD)/defeated.time \
	  timeout $(POWER_OFF_LIMIT) $(subst {seed},$(POWER_OFF_SEED),$(subst {files},$<,$(subst {top},power_off_tb,$(SIMULATE_NETLIST)))) $(POWER_OFF_ARGS) \
	  > $(POWER_OFF_BUILD)/defeated.log 2>&1; \
	status=$$?; \
	grep -m 12 "ERROR" $(POWER_OFF_BUILD)/defeated.log; \
	sed -n '/^phase /,/^always-on/p' $(POWER_OFF_BUILD)/defeated.log; \
	cat $(POWER_OFF_BUILD)/defeated.time; \
	test $$status -ne 0 && grep -q "power-off run FAILED" $(POWER_OFF_BUILD)/defeated.log \
	  && grep -q "ERROR \[off.*unknown at" $(POWER_OFF_BUILD)/defeated.log \
	  || { echo "power-off-defeated: the leak was NOT reported"; exit 1; }

# ============================================================================
# Bad input: one clamp merged into an AND3 with the gate behind it; passes only when the netlist
# step fails on that copy and names the merged clamp
# ============================================================================
power-off-merged: $(POWER_OFF_DIR)/power_off_files.py tb/netlist/kit_cells.py $(POWER_OFF_TOP) $(POWER_OFF_TILE)
	@mkdir -p $(POWER_OFF_BUILD)/merged
	$(POWER_OFF_FILES) --top $(POWER_OFF_TOP) --write-merged $(POWER_OFF_BUILD)/merged/vagos_disp.v
	@$(POWER_OFF_FILES) --top $(POWER_OFF_BUILD)/merged/vagos_disp.v --models $(POWER_OFF_MODELS) \
	  --bench $(POWER_OFF_BENCH) --out $(POWER_OFF_BUILD)/merged > $(POWER_OFF_BUILD)/merged/check.log 2>&1; \
	status=$$?; cat $(POWER_OFF_BUILD)/merged/check.log; \
	test $$status -ne 0 && grep -q "CLAMP FAIL east output .* no clamp of its own: reaches AND3" $(POWER_OFF_BUILD)/merged/check.log \
	  && echo "power-off-merged: the netlist step failed on the merged clamp, as it must" \
	  || { echo "power-off-merged: the merged clamp was NOT reported"; exit 1; }
