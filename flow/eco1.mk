# ============================================================================
# eco1.mk
# Release 1.1 ECO on the release 1.0 top database
# ============================================================================
# Not included by the Makefile: release 1.2 builds STALL_CNT from the RTL. This file, flow/eco1/,
# eco/ and signoff/vagos_disp_eco1.toml run at commit 11f828e, where the Makefile includes them and
# eco/*.patch apply to rtl/, tb/ and model/.
include flow/common/kit.mk

ECO1_BUILD   := build/eco1
ECO1_SRC     := $(ECO1_BUILD)/src
ECO1_REPORTS := $(ECO1_BUILD)/reports
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))

# The patched copy: 1.0's RTL, bench, model and design file, with eco/ applied
ECO1_COPIED  := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py model/tests/*.py)) design.json

.PHONY: eco1-src eco1-synth

# Rebuilt from an empty folder each time, so that no file of an older patch stays
eco1-src: $(ECO1_SRC)/.applied

$(ECO1_SRC)/.applied: $(ECO1_COPIED) $(ECO1_PATCHES) eco/design.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r --parents $(ECO1_COPIED) $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	$(PYTHON) eco/design.py design.json $(ECO1_SRC) $(ECO1_SRC)/design.json
	touch $@

# Patched RTL in 1.0's file order, the new counter ahead of the register file
ECO1_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO1_SRC)/design.json'))['files']))")

# The same command and settings as 1.0's top synthesis, on the patched copy
eco1-synth: eco1-src
	@test -f $(TILE_LEF) -a -f $(TILE_LIB_SS) || { echo "eco1: no tile abstract in $(TILE_ABSTRACT); make vagos_tile-abstract"; exit 1; }
	@mkdir -p $(ECO1_REPORTS)
	@$(DISP_STAGE) --stage $(ECO1_BUILD)/1_synth \
	  --in $(ECO1_RTL) $(DISP_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl tools/synth.tcl $(TILE_LIB_SS) \
	  --out $(ECO1_BUILD)/1_synth.v \
	  -- $(SYNTHESIZE) -level vagos_disp -top vagos_disp -blackbox vagos_tile \
	  -files "$(ECO1_RTL)" -sdc $(DISP_SDC) -sdc_dir $(SIGNOFF_SDC_DIR) \
	  -libs "$(LIBS_SS) $(TILE_LIB_SS)" -lefs "$(KIT_LEFS) $(TILE_LEF)" -dont_use "$(SYNTH_DONT_USE)" \
	  -out $(ECO1_BUILD)/1_synth.v -reports $(ECO1_REPORTS)

# ============================================================================
# ECO stages on the 1.0 final top database
# ============================================================================
ECO1_START := $(DISP_BUILD)/final.odb
ECO1_FLOW  := flow/eco1

.PHONY: eco1-cones eco1-patch

# Fan-in cones of the new registers in the patched synthesis
eco1-cones: eco1-synth
	@$(DISP_STAGE) --stage $(ECO1_BUILD)/1_cones \
	  --in $(ECO1_BUILD)/1_synth.v $(ECO1_FLOW)/cones.py \
	  --out $(ECO1_BUILD)/1_cones.tcl \
	  -- $(PYTHON) $(ECO1_FLOW)/cones.py $(ECO1_BUILD)/1_synth.v u_regs.u_stall_cnt. $(ECO1_BUILD)/1_cones.tcl $(LIBS_SS)

# New cells placed, clocked, stitched and routed on the 1.0 database
eco1-patch: eco1-cones
	@$(DISP_STAGE) --stage $(ECO1_BUILD)/1_patch \
	  --in $(ECO1_START) $(ECO1_BUILD)/1_cones.tcl $(DISP_BUILD)/4_place.scan $(ECO1_FLOW)/1_patch.tcl $(DISP_COMMON) $(TILE_LIB_FF) \
	  --out $(ECO1_BUILD)/1_patch.odb $(ECO1_BUILD)/final.scan $(ECO1_BUILD)/1_patch.touched \
	  -- $(DISP_ENV_CORNERS) BUILD=$(ECO1_BUILD) START=$(ECO1_START) CONES=$(ECO1_BUILD)/1_cones.tcl \
	  SCAN_IN=$(DISP_BUILD)/4_place.scan $(LAYOUT) $(ECO1_FLOW)/1_patch.tcl

.PHONY: eco1-repair
# Timing repair on new and touched nets, then routing of the repairs
eco1-repair: eco1-patch
	@$(DISP_STAGE) --stage $(ECO1_BUILD)/2_repair \
	  --in $(ECO1_BUILD)/1_patch.odb $(ECO1_BUILD)/1_patch.touched $(ECO1_FLOW)/2_repair.tcl $(DISP_COMMON) $(TILE_LIB_FF) \
	  --out $(ECO1_BUILD)/2_repair.odb \
	  -- $(DISP_ENV_CORNERS) BUILD=$(ECO1_BUILD) TOUCHED=$(ECO1_BUILD)/1_patch.touched \
	  $(LAYOUT) $(ECO1_FLOW)/2_repair.tcl

# ============================================================================
# Hand-off files of the ECO database, as 1.0's final stage writes them
# ============================================================================
ECO1_FINAL := $(addprefix $(ECO1_BUILD)/final.,odb def v spef sdc) $(ECO1_BUILD)/7_top.gds

.PHONY: eco1 eco1-final eco1-flat eco1-picture

eco1: eco1-final eco1-flat eco1-picture

# 1.0's 7_final.tcl on the repaired database: DEF, netlist, stream, SPEF, SDC and clock reports
eco1-final: eco1-repair
	@test -f $(TILE_GDS) || { echo "eco1: no routed tile stream $(TILE_GDS); make vagos_tile"; exit 1; }
	@$(DISP_STAGE) --stage $(ECO1_BUILD)/7_final \
	  --in $(ECO1_BUILD)/2_repair.odb $(DISP_FLOW)/7_final.tcl flow/common/clock_report.tcl $(DISP_COMMON) $(TILE_LIB_FF) \
	  --out $(ECO1_FINAL) \
	  -- $(DISP_ENV_FINAL) BUILD=$(ECO1_BUILD) ROUTED=2_repair $(LAYOUT) $(DISP_FLOW)/7_final.tcl
	@$(DISP_STAGE) --stage $(ECO1_BUILD)/7_gds \
	  --in $(ECO1_BUILD)/7_top.gds $(TILE_GDS) $(DISP_FLOW)/merge_gds.py \
	  --out $(ECO1_BUILD)/final.gds \
	  -- $(PYTHON) $(DISP_FLOW)/merge_gds.py $(ECO1_BUILD)/7_top.gds $(TILE_GDS) $(ECO1_BUILD)/final.gds

# Flat clock of the ECO top and its eight routed tiles
eco1-flat: eco1-final
	@$(DISP_STAGE) --stage $(ECO1_BUILD)/7_flat \
	  --in $(ECO1_BUILD)/final.v $(ECO1_BUILD)/final.spef $(TILE_NETLIST) $(TILE_SPEF) $(DISP_FLOW)/7_flat.tcl $(DISP_SDC) \
	  --out $(ECO1_REPORTS)/7_flat.clock.rpt \
	  -- env SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) LIBS_SLOW="$(LIBS_SS)" LIBS_FAST="$(LIBS_FF)" \
	  TOP_NETLIST=$(ECO1_BUILD)/final.v TOP_SPEF=$(ECO1_BUILD)/final.spef \
	  TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(TILE_SPEF) SDC=$(DISP_SDC) REPORT=$(ECO1_REPORTS)/7_flat.clock.rpt \
	  $(LAYOUT) $(DISP_FLOW)/7_flat.tcl

# The routed ECO top, M8 and M9 left out as for 1.0
eco1-picture: eco1-final
	@$(DISP_STAGE) --stage $(ECO1_BUILD)/final_picture \
	  --in $(ECO1_BUILD)/final.def flow/common/picture.tcl $(TILE_LEF) \
	  --out $(ECO1_BUILD)/final.png \
	  -- env KIT_LEFS="$(KIT_LEFS) $(TILE_LEF)" DEF=$(ECO1_BUILD)/final.def IMAGE=$(ECO1_BUILD)/final.png IMAGE_WIDTH=1600 HIDE_LAYERS="M8 M9" \
	  $(DRAW) flow/common/picture.tcl

# ============================================================================
# Own checks of make signoff on the ECO's top, with the 1.0 tile
# ============================================================================
# The checks that make signoff runs after its two sign-off runs, on the ECO's final netlist, SPEF,
# DEF and scan chain list, the ECO's sign-off run where a check reads sign-off results (the IR drop
# budget), and the 1.0 tile; every output under build/eco1, so that 1.0's stay as they are. None of
# these checks reads a file of reports/.
ECO1_SIGNOFF := build/signoff/vagos_disp_eco1

ECO1_CHECK_VARS := FLAT_DIR=$(ECO1_BUILD)/budgets/flat FLAT_TOP_NETLIST=$(ECO1_BUILD)/final.v \
  FLAT_TOP_SPEF=$(ECO1_BUILD)/final.spef BUDGET_TOP_DEF=$(ECO1_BUILD)/final.def BUDGET_TOP_SIGNOFF=$(ECO1_SIGNOFF) \
  ENDPOINTS_DIR=$(ECO1_BUILD)/endpoints ENDPOINTS_TOP=$(ECO1_BUILD)/final.v \
  SCAN_FLUSH_BUILD=$(ECO1_BUILD)/scan_flush SCAN_FLUSH_TOP=$(ECO1_BUILD)/final.v \
  SCAN_FLUSH_TOP_SCAN=$(ECO1_BUILD)/final.scan \
  POWER_OFF_BUILD=$(ECO1_BUILD)/power_off POWER_OFF_TOP=$(ECO1_BUILD)/final.v

.PHONY: eco1-checks eco1-checks-bad eco1-handoff

# Two sub-makes, each going on past a miss (-k): the power-off runs take THREADS=1 on their own
# command line, since a THREADS given to make overrides their one-thread setting (power_off.mk). The
# target fails unless both end with exit 0; checks.log keeps the budget tables.
eco1-checks:
	@mkdir -p $(ECO1_BUILD)
	@{ $(MAKE) --no-print-directory -k budgets endpoints scan-flush $(ECO1_CHECK_VARS); \
	   echo "eco1-checks: budgets endpoints scan-flush, exit $$?"; \
	   $(MAKE) --no-print-directory -k power-off-sim power-off-merged THREADS=1 $(ECO1_CHECK_VARS); \
	   echo "eco1-checks: power-off-sim power-off-merged, exit $$?"; } 2>&1 | tee $(ECO1_BUILD)/checks.log
	@test $$(grep -c "^eco1-checks: .*, exit 0$$" $(ECO1_BUILD)/checks.log) -eq 2 \
	  || { echo "eco1-checks: FAIL, see $(ECO1_BUILD)/checks.log"; exit 1; }
	@echo "eco1-checks: PASS"

# Bad inputs on the ECO's files, each passing only when its check reports the miss: the scan flush
# of a copy whose clamps ignore scan_en, the top's endpoint check with scan_en tied to 1, the power-off
# run with the clamps tied to pass (shortened as make handoff runs it), and the budget scripts' own
# cases. The merged-clamp input runs in eco1-checks, as in make signoff.
eco1-checks-bad:
	@mkdir -p $(ECO1_BUILD)/scan_flush
	@$(MAKE) --no-print-directory scan-flush-fault $(ECO1_CHECK_VARS) > $(ECO1_BUILD)/scan_flush/fault.log 2>&1; \
	status=$$?; grep "^MISS \|^scan flush: " $(ECO1_BUILD)/scan_flush/fault.log; \
	test $$status -ne 0 && grep -q "^scan flush: FAIL" $(ECO1_BUILD)/scan_flush/fault.log \
	  && grep -q "^MISS chain" $(ECO1_BUILD)/scan_flush/fault.log \
	  && echo "scan-flush-fault: the flush failed on the faulty copy, as it must" \
	  || { echo "scan-flush-fault: the fault was NOT reported, see $(ECO1_BUILD)/scan_flush/fault.log"; exit 1; }
	$(MAKE) --no-print-directory endpoints-bad ENDPOINTS_BAD_LEVEL=vagos_disp $(ECO1_CHECK_VARS)
	$(MAKE) --no-print-directory power-off-defeated THREADS=1 POWER_OFF_ARGS="$(HO_DEFEATED_ARGS)" $(ECO1_CHECK_VARS)
	$(MAKE) --no-print-directory budgets-test

# ============================================================================
# Hand-off views of release 1.1: the ECO's top, the 1.0 tile
# ============================================================================
# make handoff's views and read-backs into build/eco1/handoff, from the ECO's final files and its
# sign-off run's parasitics and slacks, labelled release 1.1. The tile's netlist, abstract and
# parasitics are 1.0's. The bump map reads the grid stage's bump sites and grid report of 1.0: the
# ECO on the routed database writes no bump sites file, and its sign-off configuration checks the
# 1.0 bump list.
ECO1_HANDOFF       := $(ECO1_BUILD)/handoff
ECO1_BUMPS         := build/vagos_disp/vagos_disp.bumps.toml
ECO1_GRID_RPT      := build/vagos_disp/reports/3_pdn.bumps.rpt
ECO1_HANDOFF_BUILD  = release 1.1, $(HANDOFF_BUILD)

eco1-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF=$(ECO1_HANDOFF) HO_TOP_GDS=$(ECO1_BUILD)/final.gds \
	  HO_TOP_ODB=$(ECO1_BUILD)/final.odb HO_TOP_V=$(ECO1_BUILD)/final.v HO_BUMPS=$(ECO1_BUMPS) HO_GRID_RPT=$(ECO1_GRID_RPT) \
	  HO_TOP_SPEF_DIR=$(ECO1_SIGNOFF)/parasitics HO_SIGNOFF=$(ECO1_SIGNOFF)/report.json \
	  HANDOFF_BUILD="$(ECO1_HANDOFF_BUILD)"

# ============================================================================
# Picture of release 1.1 for the documents
# ============================================================================
.PHONY: eco1-doc-picture

# The README's small picture: the ECO's routed top, M7 to M9 hidden as in 1.0's picture
eco1-doc-picture: eco1-final
	@mkdir -p doc/images
	env KIT_LEFS="$(KIT_LEFS) $(TILE_LEF)" DEF=$(ECO1_BUILD)/final.def HIDE_LAYERS="M7 M8 M9" \
	  IMAGE=doc/images/vagos_disp_1_1.png IMAGE_WIDTH=800 $(DRAW) flow/common/picture.tcl
