# ============================================================================
# vagos_tile.mk
# Tile flow: synthesis to placement, views and picture
# ============================================================================
include flow/common/kit.mk

TILE_BUILD   := build/vagos_tile
TILE_REPORTS := $(TILE_BUILD)/reports
TILE_FLOW    := flow/vagos_tile
TILE_SDC     := constraints/vagos_tile.flow.sdc
TILE_RTL     := rtl/vagos_pkg.sv rtl/vagos_icg.sv $(sort $(wildcard rtl/vagos_tile_*.sv)) rtl/vagos_tile.sv

# Stage runner: a stage is redone when its inputs' content or its command changes
STAGE ?= $(PYTHON) scripts/stage.py --also "$(TOOL_VERSIONS)"

# Common inputs of the layout stages
TILE_COMMON := flow/common/flow.tcl $(TILE_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl

# Environment of the layout stages, slow corner
TILE_ENV = env $(KIT_ENV) LIBS="$(LIBS_SS)" SDC=$(TILE_SDC) BUILD=$(TILE_BUILD)

.PHONY: vagos_tile vagos_tile-synth vagos_tile-floorplan vagos_tile-pdn vagos_tile-place
.PHONY: vagos_tile-picture vagos_tile-abstract vagos_tile-early vagos_tile-clean

vagos_tile: vagos_tile-place vagos_tile-picture vagos_tile-abstract

# ============================================================================
# Synthesis
# ============================================================================
vagos_tile-synth:
	@mkdir -p $(TILE_REPORTS)
	@$(STAGE) --stage $(TILE_BUILD)/1_synth \
	  --in $(TILE_RTL) $(TILE_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl tools/synth.tcl \
	  --out $(TILE_BUILD)/1_synth.v \
	  -- $(SYNTHESIZE) -level vagos_tile -top vagos_tile \
	  -files "$(TILE_RTL)" -sdc $(TILE_SDC) -sdc_dir $(SIGNOFF_SDC_DIR) \
	  -libs "$(LIBS_SS)" -lefs "$(KIT_LEFS)" -dont_use "$(SYNTH_DONT_USE)" \
	  -out $(TILE_BUILD)/1_synth.v -reports $(TILE_REPORTS)

# ============================================================================
# Layout
# ============================================================================
vagos_tile-floorplan: vagos_tile-synth
	@$(STAGE) --stage $(TILE_BUILD)/2_floorplan \
	  --in $(TILE_BUILD)/1_synth.v $(TILE_FLOW)/2_floorplan.tcl flow/common/scan_swap.tcl $(TILE_COMMON) \
	  --out $(TILE_BUILD)/2_floorplan.odb \
	  -- $(TILE_ENV) $(LAYOUT) $(TILE_FLOW)/2_floorplan.tcl

vagos_tile-pdn: vagos_tile-floorplan
	@$(STAGE) --stage $(TILE_BUILD)/3_pdn \
	  --in $(TILE_BUILD)/2_floorplan.odb $(TILE_FLOW)/3_pdn.tcl $(TILE_COMMON) \
	  --out $(TILE_BUILD)/3_pdn.odb \
	  -- $(TILE_ENV) $(LAYOUT) $(TILE_FLOW)/3_pdn.tcl

vagos_tile-place: vagos_tile-pdn
	@$(STAGE) --stage $(TILE_BUILD)/4_place \
	  --in $(TILE_BUILD)/3_pdn.odb $(TILE_FLOW)/4_place.tcl flow/common/scan_stitch.tcl $(TILE_COMMON) \
	  --out $(TILE_BUILD)/4_place.odb $(TILE_BUILD)/4_place.def $(TILE_BUILD)/4_place.v \
	  -- $(TILE_ENV) $(LAYOUT) $(TILE_FLOW)/4_place.tcl

# ============================================================================
# Picture and early views
# ============================================================================
vagos_tile-picture: vagos_tile-place
	@$(STAGE) --stage $(TILE_BUILD)/place_picture \
	  --in $(TILE_BUILD)/4_place.def flow/common/picture.tcl \
	  --out $(TILE_BUILD)/place.png \
	  -- env KIT_LEFS="$(KIT_LEFS)" DEF=$(TILE_BUILD)/4_place.def IMAGE=$(TILE_BUILD)/place.png IMAGE_WIDTH=1200 \
	  $(DRAW) flow/common/picture.tcl

# One run a corner; the slow one also writes the LEF
vagos_tile-abstract: vagos_tile-place
	@$(STAGE) --stage $(TILE_BUILD)/5_abstract_ss \
	  --in $(TILE_BUILD)/4_place.odb $(TILE_FLOW)/5_abstract.tcl $(TILE_COMMON) \
	  --out $(TILE_BUILD)/abstract/vagos_tile_ss.lib $(TILE_BUILD)/abstract/vagos_tile.lef \
	  -- $(TILE_ENV) LIBS="$(LIBS_SS)" CORNER=SS ABSTRACT=$(TILE_BUILD)/abstract LEF_OUT=1 \
	  $(LAYOUT) $(TILE_FLOW)/5_abstract.tcl
	@$(STAGE) --stage $(TILE_BUILD)/5_abstract_tt \
	  --in $(TILE_BUILD)/4_place.odb $(TILE_FLOW)/5_abstract.tcl $(TILE_COMMON) \
	  --out $(TILE_BUILD)/abstract/vagos_tile_tt.lib \
	  -- $(TILE_ENV) LIBS="$(LIBS_TT)" CORNER=TT ABSTRACT=$(TILE_BUILD)/abstract LEF_OUT=0 \
	  $(LAYOUT) $(TILE_FLOW)/5_abstract.tcl
	@$(STAGE) --stage $(TILE_BUILD)/5_abstract_ff \
	  --in $(TILE_BUILD)/4_place.odb $(TILE_FLOW)/5_abstract.tcl $(TILE_COMMON) \
	  --out $(TILE_BUILD)/abstract/vagos_tile_ff.lib \
	  -- $(TILE_ENV) LIBS="$(LIBS_FF)" CORNER=FF ABSTRACT=$(TILE_BUILD)/abstract LEF_OUT=0 \
	  $(LAYOUT) $(TILE_FLOW)/5_abstract.tcl

# Constraints and taps of the placed tile; needs the sign-off configuration
vagos_tile-early: vagos_tile-place
	@test -f signoff/vagos_tile.toml || { echo "vagos_tile-early: signoff/vagos_tile.toml is missing"; exit 1; }
	signoff run signoff/vagos_tile.toml --early $(TILE_BUILD)/4_place.def

vagos_tile-clean:
	rm -rf $(TILE_BUILD)
