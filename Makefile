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
include flow/eco1.mk

.PHONY: all test ci model bench bench-tile signoff signoff-eco1 clean doc-pictures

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
# Each run's figures go to runs/signoff.csv; the own checks all run (-k), and any miss fails the target
signoff: vagos_tile vagos_disp
	signoff run signoff/vagos_tile.toml -j $(THREADS) --record
	signoff run signoff/vagos_disp.toml -j $(THREADS) --record
	$(MAKE) -k budgets endpoints scan-flush power-off-sim power-off-merged

# Release 1.1 on this build's 1.0 top database: the patched copy, the ECO stages and their hand-off
# files (flow/eco1.mk), the ECO's sign-off with --record, then its release bars and the own checks
signoff-eco1: eco1
	signoff run signoff/vagos_disp_eco1.toml -j $(THREADS) --record
	signoff run signoff/vagos_disp_eco1.toml -j $(THREADS) --release --out build/signoff/vagos_disp_eco1_release
	$(MAKE) -k eco1-checks

clean:
	rm -rf build/vagos_tile build/vagos_disp build/signoff build/eco1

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

.PHONY: budgets budgets-test flat-timing

budgets: budget-instances budget-slvt budget-utilisation budget-ir budget-clock budget-flat

budget-%:
	$(PYTHON) scripts/budgets/$*.py

budget-clock budget-flat: flat-timing

flat-timing: $(foreach r,$(FLAT_RUNS),$(FLAT_DIR)/$(r)/summary.tsv)

# One mode and corner a session, as the sign-off reads them
$(FLAT_DIR)/%/summary.tsv: flow/common/flat_timing.tcl $(wildcard constraints/vagos_disp.*.sdc) build/vagos_disp/final.v \
    build/vagos_disp/final.spef build/vagos_tile/final.v build/vagos_tile/final.spef
	@mkdir -p $(@D)
	FLAT_MODE=$(firstword $(subst /, ,$*)) FLAT_CORNER=$(lastword $(subst /, ,$*)) THREADS=$(THREADS) \
	  sta -no_splash -exit flow/common/flat_timing.tcl > $(@D).log 2>&1

# Flow's SDC against sign-off's func SDC on the final netlists (design review DR-6)
.PHONY: endpoints endpoints-bad
endpoints:
	$(PYTHON) scripts/endpoints.py --level vagos_tile --threads $(THREADS)
	$(PYTHON) scripts/endpoints.py --level vagos_disp --threads $(THREADS)

# Bad input: scan_en tied to 1 after the flow's SDC; passes only when the check reports a miss (exit 1)
endpoints-bad:
	$(PYTHON) scripts/endpoints.py --level vagos_tile --threads $(THREADS) \
	  --extra-flow-sdc scripts/tests/scan_en_tied.sdc --out build/endpoints/bad; test $$? -eq 1

budgets-test:
	$(PYTHON) -m pytest scripts/budgets/tests -q -p no:cacheprovider
