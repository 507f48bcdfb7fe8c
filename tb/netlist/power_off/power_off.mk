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

.PHONY: power-off-sim power-off-defeated

# ============================================================================
# Run-time inputs, rewritten whenever a netlist or the bench changes
# ============================================================================
$(POWER_OFF_LISTS) &: $(POWER_OFF_DIR)/power_off_files.py $(POWER_OFF_BENCH) $(POWER_OFF_TOP) $(POWER_OFF_TILE)
	@mkdir -p $(POWER_OFF_BUILD)
	$(PYTHON) $(POWER_OFF_DIR)/power_off_files.py --top $(POWER_OFF_TOP) --tile $(POWER_OFF_TILE) \
	  --models $(POWER_OFF_MODELS) --bench $(POWER_OFF_BENCH) --out $(POWER_OFF_BUILD)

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
