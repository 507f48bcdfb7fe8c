# ============================================================================
# eco1.mk
# Release 1.1 ECO on the release 1.0 top database
# ============================================================================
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
