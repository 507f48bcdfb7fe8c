# ============================================================================
# handoff.mk
# Hand-off views of vagos_disp for the chip, built into build/handoff from the final databases
# ============================================================================
# make handoff: every view, each written by a script of flow/handoff or scripts/handoff, then read
# back once as the chip would read it; a missing or unreadable view fails the target. Nothing of
# the layout flow is rerun: the final databases, the tile's abstract and sign-off's parasitics are
# inputs.
include flow/common/kit.mk

HANDOFF       := build/handoff
HANDOFF_WORK  := $(HANDOFF)/work
# The views name the commit of the checkout that built them, with a flag when its tree differs from it
HANDOFF_COMMIT := $(shell git rev-parse --short=7 HEAD 2>/dev/null || echo unversioned)
HANDOFF_DIRTY  := $(shell git rev-parse -q --verify HEAD >/dev/null 2>&1 && { git diff --quiet HEAD -- || echo ", with uncommitted changes"; })
HANDOFF_BUILD  ?= the build of commit $(HANDOFF_COMMIT)$(HANDOFF_DIRTY)
HANDOFF_MODES := func func_swoff shift
HANDOFF_CORNERS := SS TT FF
lower = $(shell echo $(1) | tr A-Z a-z)

# Inputs: final layouts of both levels, the tile's abstract, sign-off's parasitics at each corner
HO_TOP_GDS   := build/vagos_disp/final.gds
HO_TOP_ODB   := build/vagos_disp/final.odb
HO_TOP_V     := build/vagos_disp/final.v
HO_TILE_V    := build/vagos_tile/final.v
HO_TILE_ABS  := build/vagos_tile/abstract
HO_TILE_LEF  := $(HO_TILE_ABS)/vagos_tile.lef
HO_BUMPS     := build/vagos_disp/vagos_disp.bumps.toml
HO_GRID_RPT  := build/vagos_disp/reports/3_pdn.bumps.rpt
HO_SPEF_DIR  := build/signoff
# One sign-off folder a level, whose parasitics the views ship
HO_TOP_SPEF_DIR  := $(HO_SPEF_DIR)/vagos_disp/parasitics
HO_TILE_SPEF_DIR := $(HO_SPEF_DIR)/vagos_tile/parasitics

# Views
HO_VIEWS := $(HANDOFF)/vagos_disp.gds $(HANDOFF)/vagos_disp.lef $(HANDOFF)/vagos_disp_bumps.csv \
  $(HANDOFF)/vagos_disp_bumps.png $(HANDOFF)/vagos_disp.v $(HANDOFF)/vagos_tile.v $(HANDOFF)/vagos_disp.upf \
  $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/vagos_disp_$(call lower,$(c)).lib \
    $(HANDOFF)/vagos_disp_$(c).spef $(HANDOFF)/vagos_tile_$(c).spef) \
  $(foreach m,$(HANDOFF_MODES),$(HANDOFF)/vagos_disp.$(m).sdc) \
  $(HANDOFF)/clock_insertion.tsv $(HANDOFF)/clock_reference.tsv

# Read-backs: the layout tool with netlist, SPEF, SDC and UPF, one mode and corner a session
# (func at SS, func_swoff at TT, shift at FF, so that each SDC and each corner's top SPEF is read);
# the chip's view of LEF and Liberty; GDS, LEF, Liberty and bump map by script
HO_READBACK_TOP := func:SS func_swoff:TT shift:FF
HO_READBACKS := $(foreach p,$(HO_READBACK_TOP),$(HANDOFF)/readback/top_$(firstword $(subst :, ,$(p))).tsv \
    $(HANDOFF)/readback/timing_$(firstword $(subst :, ,$(p))).tsv) \
  $(HANDOFF)/readback/chip.tsv $(HANDOFF)/readback/views.tsv

# Sign-off's timer (openroad) with sign-off's settings, for the SDC against sign-off's slacks
HO_TIMER   = $(DRAW_TOOL) -no_init -no_splash -threads $(THREADS) -exit
HO_SIGNOFF := build/signoff/vagos_disp/report.json

.PHONY: handoff handoff-views handoff-readback handoff-power-off handoff-clean handoff-test handoff-figures
.PHONY: handoff-doc-picture

handoff:
	@mkdir -p $(HANDOFF_WORK)
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-power-off
	$(MAKE) --no-print-directory handoff-readback
	$(PYTHON) scripts/handoff/report.py $(HANDOFF) "$(HANDOFF_BUILD)"

handoff-views: $(HO_VIEWS)

handoff-readback: $(HO_READBACKS)

handoff-clean:
	rm -rf $(HANDOFF)

# ============================================================================
# Copies: merged stream, netlists, parasitics
# ============================================================================
# The final stream is the top merged with the eight routed tiles (flow/vagos_disp/merge_gds.py)
$(HANDOFF)/vagos_disp.gds: $(HO_TOP_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/vagos_disp.v: $(HO_TOP_V)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/vagos_tile.v: $(HO_TILE_V)
	@mkdir -p $(@D)
	cp $< $@

# Sign-off's extraction of each level, one file a corner
$(HANDOFF)/vagos_disp_%.spef: $(HO_TOP_SPEF_DIR)/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/vagos_tile_%.spef: $(HO_TILE_SPEF_DIR)/%.spef
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Bump map, its picture, the abstract
# ============================================================================
$(HANDOFF)/vagos_disp_bumps.csv: scripts/handoff/bump_map.py $(HO_BUMPS) $(HO_GRID_RPT)
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff/bump_map.py $(HO_BUMPS) $(HO_GRID_RPT) $@

$(HANDOFF)/vagos_disp.lef $(HANDOFF)/tiles.tsv &: flow/handoff/lef.tcl $(HO_TOP_ODB) $(HANDOFF)/vagos_disp_bumps.csv
	env ODB=$(HO_TOP_ODB) BUMPS=$(HANDOFF)/vagos_disp_bumps.csv OUT=$(HANDOFF)/vagos_disp.lef TILES=$(HANDOFF)/tiles.tsv \
	  $(LAYOUT) flow/handoff/lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1 || { tail -5 $(HANDOFF_WORK)/lef.log; exit 1; }

$(HANDOFF)/vagos_disp_bumps.png: scripts/handoff/bump_picture.py $(HANDOFF)/vagos_disp_bumps.csv $(HANDOFF)/tiles.tsv
	$(PYTHON) scripts/handoff/bump_picture.py $(HANDOFF)/vagos_disp_bumps.csv $(HANDOFF)/tiles.tsv $@

# ============================================================================
# Clocks, flat, one corner a session in the layout tool's timer, linked from Liberty alone: the
# insertion delays and the budgets' reference registers, read from the shipped netlists and SPEF
# ============================================================================
$(HANDOFF_WORK)/clocks/%/summary.tsv: flow/handoff/clocks.tcl $(HANDOFF)/vagos_disp.v $(HANDOFF)/vagos_tile.v \
    $(HANDOFF)/vagos_disp_%.spef $(HANDOFF)/vagos_tile_%.spef constraints/vagos_disp.func.sdc
	@mkdir -p $(@D)
	env CORNER=$* LIBS="$(LIBS_$*)" TOP_NETLIST=$(HANDOFF)/vagos_disp.v TILE_NETLIST=$(HANDOFF)/vagos_tile.v \
	  TOP_SPEF=$(HANDOFF)/vagos_disp_$*.spef TILE_SPEF=$(HANDOFF)/vagos_tile_$*.spef \
	  SDC=constraints/vagos_disp.func.sdc OUT=$(@D) THREADS=$(THREADS) \
	  $(LAYOUT) flow/handoff/clocks.tcl > $(@D).log 2>&1 || { tail -5 $(@D).log; exit 1; }

$(HANDOFF)/clock_insertion.tsv $(HANDOFF)/clock_reference.tsv &: scripts/handoff/clocks.py \
    $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clocks/$(c)/summary.tsv)
	$(PYTHON) scripts/handoff/clocks.py $(HANDOFF_WORK)/clocks $(HANDOFF)/clock_insertion.tsv $(HANDOFF)/clock_reference.tsv

# ============================================================================
# Chip constraints: the sign-off SDC of each mode with its reference registers written in
# ============================================================================
$(HANDOFF)/vagos_disp.%.sdc: scripts/handoff/sdc.py constraints/vagos_disp.%.sdc $(HANDOFF)/clock_reference.tsv \
    $(HANDOFF)/clock_insertion.tsv
	$(PYTHON) scripts/handoff/sdc.py $* constraints/vagos_disp.$*.sdc $(HANDOFF)/clock_reference.tsv \
	  $(HANDOFF)/clock_insertion.tsv "$(HANDOFF_BUILD)" $@

# ============================================================================
# Timing models, one corner a session, from the shipped netlist and SPEF
# ============================================================================
define handoff_liberty
$(HANDOFF)/vagos_disp_$(call lower,$(1)).lib: flow/handoff/liberty.tcl flow/common/flow.tcl $(HANDOFF)/vagos_disp.v \
    $(HANDOFF)/vagos_disp_$(1).spef constraints/vagos_disp.flow.sdc $(HO_TILE_LEF) $(HO_TILE_ABS)/vagos_tile_$(call lower,$(1)).lib
	env KIT_LEFS="$(KIT_LEFS)" TILE_LEF=$(HO_TILE_LEF) LIBS="$(LIBS_$(1)) $(HO_TILE_ABS)/vagos_tile_$(call lower,$(1)).lib" \
	  CORNER=$(1) NETLIST=$(HANDOFF)/vagos_disp.v SPEF=$(HANDOFF)/vagos_disp_$(1).spef SDC=constraints/vagos_disp.flow.sdc \
	  MODEL_SDC=$(HANDOFF_WORK)/liberty_$(1).sdc OUT=$$@ \
	  $(LAYOUT) flow/handoff/liberty.tcl > $(HANDOFF_WORK)/liberty_$(1).log 2>&1 || { tail -5 $(HANDOFF_WORK)/liberty_$(1).log; exit 1; }
endef
$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(c))))

# ============================================================================
# UPF: the project's power intent with the clamps' control as the shipped netlist names it
# ============================================================================
$(HANDOFF)/vagos_disp.upf: flow/handoff/upf.tcl upf/vagos_disp.upf $(HANDOFF)/vagos_disp.v $(HO_TILE_LEF)
	env KIT_LEFS="$(KIT_LEFS)" TILE_LEF=$(HO_TILE_LEF) LIBS="$(LIBS_SS) $(HO_TILE_ABS)/vagos_tile_ss.lib" \
	  NETLIST=$(HANDOFF)/vagos_disp.v SOURCE=upf/vagos_disp.upf OUT=$@ \
	  $(LAYOUT) flow/handoff/upf.tcl > $(HANDOFF_WORK)/upf.log 2>&1 || { tail -5 $(HANDOFF_WORK)/upf.log; exit 1; }

# ============================================================================
# Power-down run on the shipped netlists; the defeated run must report the leak
# ============================================================================
# The defeated run is shortened as in vagos-disp Power-Off Simulation on Netlist, section 6: its
# unknowns appear in bring_up and off, and the full-length drain only waits on ops that the
# unknowns stopped (a full-length run was still in drain, 52 ops outstanding, after 12 minutes)
HO_DEFEATED_ARGS ?= +traffic_cycles=60 +off_cycles=40 +east_cycles=20 +drain_cycles=20

# THREADS=1 on the sub-make's command line: the runs' own one-thread setting (power_off.mk) is
# target-specific, and a THREADS given to make handoff would override it
handoff-power-off: $(HANDOFF)/vagos_disp.v $(HANDOFF)/vagos_tile.v
	$(MAKE) --no-print-directory power-off-sim THREADS=1 POWER_OFF_TOP=$(HANDOFF)/vagos_disp.v POWER_OFF_TILE=$(HANDOFF)/vagos_tile.v \
	  POWER_OFF_BUILD=$(HANDOFF_WORK)/power_off
	cp $(HANDOFF_WORK)/power_off/power_off.log $(HANDOFF)/power_off.log
	cp $(HANDOFF_WORK)/power_off/power_off.time $(HANDOFF)/power_off.time
	$(MAKE) --no-print-directory power-off-defeated THREADS=1 POWER_OFF_TOP=$(HANDOFF)/vagos_disp.v POWER_OFF_TILE=$(HANDOFF)/vagos_tile.v \
	  POWER_OFF_BUILD=$(HANDOFF_WORK)/power_off POWER_OFF_ARGS="$(HO_DEFEATED_ARGS)"
	cp $(HANDOFF_WORK)/power_off/defeated.log $(HANDOFF)/power_off_defeated.log
	cp $(HANDOFF_WORK)/power_off/defeated.time $(HANDOFF)/power_off_defeated.time

# ============================================================================
# Read-backs
# ============================================================================
define handoff_readback_top
$(HANDOFF)/readback/top_$(1).tsv: flow/handoff/readback_top.tcl $(HANDOFF)/vagos_disp.v $(HANDOFF)/vagos_disp_$(2).spef \
    $(HANDOFF)/vagos_disp.$(1).sdc $(HANDOFF)/vagos_disp.upf $(HO_TILE_LEF)
	@mkdir -p $$(@D)
	env KIT_LEFS="$(KIT_LEFS)" TILE_LEF=$(HO_TILE_LEF) LIBS="$(LIBS_$(2)) $(HO_TILE_ABS)/vagos_tile_$(call lower,$(2)).lib" \
	  NETLIST=$(HANDOFF)/vagos_disp.v SPEF=$(HANDOFF)/vagos_disp_$(2).spef SDC=$(HANDOFF)/vagos_disp.$(1).sdc \
	  UPF=$(HANDOFF)/vagos_disp.upf MODE=$(1) CORNER=$(2) OUT=$$@ \
	  $(LAYOUT) flow/handoff/readback_top.tcl > $(HANDOFF_WORK)/readback_top_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/readback_top_$(1).log; exit 1; }
endef
$(foreach p,$(HO_READBACK_TOP),$(eval $(call handoff_readback_top,$(firstword $(subst :, ,$(p))),$(lastword $(subst :, ,$(p))))))

define handoff_readback_timing
$(HANDOFF)/readback/timing_$(1).tsv: flow/handoff/readback_timing.tcl scripts/handoff/signoff_slack.py $(HANDOFF)/vagos_disp.v \
    $(HANDOFF)/vagos_disp_$(2).spef $(HANDOFF)/vagos_disp.$(1).sdc $(HO_TILE_LEF) $(HO_SIGNOFF)
	@mkdir -p $$(@D)
	env KIT_LEFS="$(KIT_LEFS)" TILE_LEF=$(HO_TILE_LEF) LIBS="$(LIBS_$(2)) $(HO_TILE_ABS)/vagos_tile_$(call lower,$(2)).lib" \
	  NETLIST=$(HANDOFF)/vagos_disp.v SPEF=$(HANDOFF)/vagos_disp_$(2).spef SDC=$(HANDOFF)/vagos_disp.$(1).sdc MODE=$(1) CORNER=$(2) \
	  SIGNOFF_SETUP_PS=$$$$($(PYTHON) scripts/handoff/signoff_slack.py $(HO_SIGNOFF) $(1) $(2) setup) \
	  SIGNOFF_HOLD_PS=$$$$($(PYTHON) scripts/handoff/signoff_slack.py $(HO_SIGNOFF) $(1) $(2) hold) OUT=$$@ \
	  $(HO_TIMER) flow/handoff/readback_timing.tcl > $(HANDOFF_WORK)/readback_timing_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/readback_timing_$(1).log; exit 1; }
endef
$(foreach p,$(HO_READBACK_TOP),$(eval $(call handoff_readback_timing,$(firstword $(subst :, ,$(p))),$(lastword $(subst :, ,$(p))))))

$(HANDOFF_WORK)/chip.v: scripts/handoff/chip_wrapper.py $(HANDOFF)/vagos_disp.v
	$(PYTHON) scripts/handoff/chip_wrapper.py $(HANDOFF)/vagos_disp.v $@

$(HANDOFF)/readback/chip.tsv: flow/handoff/readback_chip.tcl $(HANDOFF)/vagos_disp.lef $(HANDOFF_WORK)/chip.v \
    $(foreach c,ss tt ff,$(HANDOFF)/vagos_disp_$(c).lib)
	@mkdir -p $(@D)
	env KIT_LEFS="$(KIT_LEFS)" LEF=$(HANDOFF)/vagos_disp.lef LIBS_SS="$(LIBS_SS)" LIBS_TT="$(LIBS_TT)" LIBS_FF="$(LIBS_FF)" \
	  MODEL_SS=$(HANDOFF)/vagos_disp_ss.lib MODEL_TT=$(HANDOFF)/vagos_disp_tt.lib MODEL_FF=$(HANDOFF)/vagos_disp_ff.lib \
	  CHIP=$(HANDOFF_WORK)/chip.v OUT=$@ \
	  $(LAYOUT) flow/handoff/readback_chip.tcl > $(HANDOFF_WORK)/readback_chip.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/readback_chip.log; exit 1; }

$(HANDOFF)/readback/views.tsv: scripts/handoff/readback_views.py $(HANDOFF)/vagos_disp.gds $(HANDOFF)/vagos_disp.lef \
    $(HANDOFF)/vagos_disp_bumps.csv $(HANDOFF)/vagos_disp_bumps.png $(HANDOFF)/tiles.tsv \
    $(foreach c,ss tt ff,$(HANDOFF)/vagos_disp_$(c).lib)
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff/readback_views.py $(HANDOFF) $(HANDOFF)/tiles.tsv $@

# Checks of the hand-off scripts on bad inputs
handoff-test:
	$(PYTHON) -m pytest scripts/handoff/tests -q -p no:cacheprovider

# The integration notes' figures, as tables, from the hand-off files
handoff-figures:
	$(PYTHON) scripts/handoff/figures.py $(HANDOFF) "$(HANDOFF_BUILD)"

# The bump map's picture for the integration notes (doc/images/vagos_disp_bumps.png, committed)
handoff-doc-picture: $(HANDOFF)/vagos_disp_bumps.png
	cp $< doc/images/vagos_disp_bumps.png
