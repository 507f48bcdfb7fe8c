# ============================================================================
# Makefile
# Build, test and sign-off of vagos_tile and vagos_disp
# ============================================================================
include tools/tools.mk
include flow/common/kit.mk
include flow/vagos_tile.mk
-include flow/vagos_disp.mk
include tb/netlist/scan_flush/scan_flush.mk
include tb/netlist/power_off/power_off.mk
include flow/handoff.mk

.PHONY: all test ci model bench bench-tile signoff clean doc-pictures

all: vagos_tile vagos_disp

# ============================================================================
# Checks run on every landing
# ============================================================================
test: ci

ci:
	$(PYTHON) scripts/ci.py --threads $(THREADS)

model:
	$(PYTHON) -m pytest model -q -p no:cacheprovider

bench:
	signoff run signoff/vagos_disp.toml --only lock,design,bench

bench-tile:
	signoff run signoff/vagos_tile.toml --only lock,design,bench

# ============================================================================
# Sign-off of every level, tile first
# ============================================================================
# Both levels, tile first, each run's figures to runs/signoff.csv; then the own checks (-k, so that all
# run) and the hand-off views read back; any miss fails the target
signoff: vagos_tile vagos_disp
	signoff run signoff/vagos_tile.toml -j $(THREADS) --record
	signoff run signoff/vagos_disp.toml -j $(THREADS) --record
	$(MAKE) -k budgets endpoints scan-flush power-off-sim power-off-merged handoff

clean:
	rm -rf build/vagos_tile build/vagos_disp build/signoff

# ============================================================================
# Pictures for the documents, generated from the latest layouts
# ============================================================================
TILE_PICTURE_DEF ?= build/vagos_tile/final.def
DISP_PICTURE_DEF ?= $(firstword $(wildcard build/vagos_disp/final.def) build/vagos_disp/4_place.def)

doc-pictures:
	@mkdir -p doc/images
	env KIT_LEFS="$(KIT_LEFS)" DEF=$(TILE_PICTURE_DEF) IMAGE=doc/images/vagos_tile.png IMAGE_WIDTH=600 \
	  $(DRAW) flow/common/picture.tcl
	env KIT_LEFS="$(KIT_LEFS) build/vagos_tile/abstract/vagos_tile.lef" DEF=$(DISP_PICTURE_DEF) HIDE_LAYERS="M7 M8 M9" \
	  IMAGE=doc/images/vagos_disp.png IMAGE_WIDTH=1200 $(DRAW) flow/common/picture.tcl
	$(MAKE) --no-print-directory handoff-doc-picture

# ============================================================================
# The project's own budget checks (scripts/budgets), and the flat timing they read
# ============================================================================
FLAT_DIR     := build/budgets/flat
FLAT_MODES   := func func_swoff shift
FLAT_CORNERS := SS TT FF
FLAT_RUNS    := $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(m)/$(c)))

# Inputs of the checks; make eco1-checks names the ECO's top and its sign-off on make's command line
FLAT_TOP_NETLIST   := build/vagos_disp/final.v
FLAT_TOP_SPEF      := build/vagos_disp/final.spef
FLAT_TILE_NETLIST  := build/vagos_tile/final.v
FLAT_TILE_SPEF     := build/vagos_tile/final.spef
BUDGET_TOP_DEF     := build/vagos_disp/final.def
BUDGET_TOP_SIGNOFF := build/signoff/vagos_disp

# An option only where its value differs from the script's default, so that 1.0's command lines stay as they were
option = $(if $(filter-out $(2),$(3)), $(1) $(3))

# The same rule for the flat sessions, whose defaults are flat_timing.tcl's own
FLAT_DEFAULTS := build/budgets/flat build/vagos_disp/final.v build/vagos_disp/final.spef build/vagos_tile/final.v \
  build/vagos_tile/final.spef
FLAT_PATHS = $(if $(filter-out $(FLAT_DEFAULTS),$(FLAT_DIR) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) \
  $(FLAT_TILE_SPEF)), FLAT_OUT=$(@D) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
  TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF))

BUDGET_ARGS_instances   = $(call option,--top-def,build/vagos_disp/final.def,$(BUDGET_TOP_DEF))
BUDGET_ARGS_slvt        = $(call option,--top-def,build/vagos_disp/final.def,$(BUDGET_TOP_DEF))
BUDGET_ARGS_utilisation = $(call option,--top-def,build/vagos_disp/final.def,$(BUDGET_TOP_DEF))
BUDGET_ARGS_ir          = $(call option,--top,build/signoff/vagos_disp,$(BUDGET_TOP_SIGNOFF))
BUDGET_ARGS_clock       = $(call option,--flat,build/budgets/flat/func,$(FLAT_DIR)/func)
BUDGET_ARGS_flat        = $(call option,--flat,build/budgets/flat,$(FLAT_DIR))

.PHONY: budgets budgets-test flat-timing

budgets: budget-instances budget-slvt budget-utilisation budget-ir budget-clock budget-flat

budget-%:
	$(PYTHON) scripts/budgets/$*.py$(BUDGET_ARGS_$*)

budget-clock budget-flat: flat-timing

flat-timing: $(foreach r,$(FLAT_RUNS),$(FLAT_DIR)/$(r)/summary.tsv)

# One mode and corner a session, as the sign-off reads them
$(FLAT_DIR)/%/summary.tsv: flow/common/flat_timing.tcl $(wildcard constraints/vagos_disp.*.sdc) $(FLAT_TOP_NETLIST) \
    $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF)
	@mkdir -p $(@D)
	FLAT_MODE=$(firstword $(subst /, ,$*)) FLAT_CORNER=$(lastword $(subst /, ,$*)) THREADS=$(THREADS)$(FLAT_PATHS) \
	  sta -no_splash -exit flow/common/flat_timing.tcl > $(@D).log 2>&1

# Flow's SDC against sign-off's func SDC on the final netlists (design review DR-6)
# Output folder, top netlist and the bad input's level; make eco1-checks names its own
ENDPOINTS_DIR       := build/endpoints
ENDPOINTS_TOP       := build/vagos_disp/final.v
ENDPOINTS_BAD_LEVEL := vagos_tile

.PHONY: endpoints endpoints-bad
endpoints:
	$(PYTHON) scripts/endpoints.py --level vagos_tile --threads $(THREADS)$(call option,--out,build/endpoints/vagos_tile,$(ENDPOINTS_DIR)/vagos_tile)
	$(PYTHON) scripts/endpoints.py --level vagos_disp --threads $(THREADS)$(call option,--top-netlist,build/vagos_disp/final.v,$(ENDPOINTS_TOP))$(call option,--out,build/endpoints/vagos_disp,$(ENDPOINTS_DIR)/vagos_disp)

# Bad input: scan_en tied to 1 after the flow's SDC; passes only when the check reports a miss (exit 1)
endpoints-bad:
	$(PYTHON) scripts/endpoints.py --level $(ENDPOINTS_BAD_LEVEL) --threads $(THREADS)$(call option,--top-netlist,build/vagos_disp/final.v,$(ENDPOINTS_TOP)) \
	  --extra-flow-sdc scripts/tests/scan_en_tied.sdc --out $(ENDPOINTS_DIR)/bad; test $$? -eq 1

budgets-test:
	$(PYTHON) -m pytest scripts/budgets/tests -q -p no:cacheprovider
