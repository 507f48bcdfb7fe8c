# ============================================================================
# vagos_tile.mk
# Tile flow: synthesis to GDS, views, pictures, ECO and checks
# ============================================================================
include flow/common/kit.mk
include tools/eqcheck.mk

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

# From the clock tree on, setup is repaired at the slow corner and hold at the fast one together
TILE_ENV_CORNERS = $(TILE_ENV) CORNERS="slow fast" LIBS_SLOW="$(LIBS_SS)" LIBS_FAST="$(LIBS_FF)"

# Hand-off inputs: cell layouts of the flavours in use, stream layer map, extraction rules
TILE_ENV_FINAL = $(TILE_ENV_CORNERS) KIT_GDS="$(KIT_GDS)" KIT_LYT=$(KIT_LYT) KIT_RCX=$(KIT_RCX)

# The final stage reads the routed database, or the ECO's with TILE_ECO=1
TILE_ECO ?= 0
TILE_ROUTED = $(if $(filter 1,$(TILE_ECO)),8_eco,6_route)

# Sign-off's inputs and the hand-off views
TILE_FINAL := $(addprefix $(TILE_BUILD)/final.,odb def v gds spef sdc)
TILE_VIEWS := $(TILE_BUILD)/abstract

.PHONY: vagos_tile vagos_tile-synth vagos_tile-floorplan vagos_tile-pdn vagos_tile-place
.PHONY: vagos_tile-cts vagos_tile-route vagos_tile-final vagos_tile-abstract vagos_tile-picture
.PHONY: vagos_tile-eco vagos_tile-ci vagos_tile-equiv vagos_tile-early vagos_tile-clean

vagos_tile: vagos_tile-final vagos_tile-abstract vagos_tile-picture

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

vagos_tile-cts: vagos_tile-place
	@$(STAGE) --stage $(TILE_BUILD)/5_cts \
	  --in $(TILE_BUILD)/4_place.odb $(TILE_FLOW)/5_cts.tcl flow/common/clock_report.tcl $(TILE_COMMON) \
	  --out $(TILE_BUILD)/5_cts.odb \
	  -- $(TILE_ENV_CORNERS) $(LAYOUT) $(TILE_FLOW)/5_cts.tcl

vagos_tile-route: vagos_tile-cts
	@$(STAGE) --stage $(TILE_BUILD)/6_route \
	  --in $(TILE_BUILD)/5_cts.odb $(TILE_FLOW)/6_route.tcl $(TILE_COMMON) \
	  --out $(TILE_BUILD)/6_grt.odb $(TILE_BUILD)/6_route.odb \
	  -- $(TILE_ENV_CORNERS) KIT_RCX=$(KIT_RCX) $(LAYOUT) $(TILE_FLOW)/6_route.tcl

vagos_tile-final: vagos_tile-route
	@$(STAGE) --stage $(TILE_BUILD)/7_final \
	  --in $(TILE_BUILD)/$(TILE_ROUTED).odb $(TILE_FLOW)/7_final.tcl flow/common/clock_report.tcl $(TILE_COMMON) \
	  --out $(TILE_FINAL) \
	  -- $(TILE_ENV_FINAL) ROUTED=$(TILE_ROUTED) $(LAYOUT) $(TILE_FLOW)/7_final.tcl

# ============================================================================
# ECO on the routed database, for the last violations
# ============================================================================
vagos_tile-eco: vagos_tile-route
	@$(STAGE) --stage $(TILE_BUILD)/8_eco \
	  --in $(TILE_BUILD)/6_route.odb $(TILE_FLOW)/8_eco.tcl $(TILE_COMMON) \
	  --out $(TILE_BUILD)/8_eco.odb \
	  -- $(TILE_ENV_FINAL) $(LAYOUT) $(TILE_FLOW)/8_eco.tcl
	@$(MAKE) --no-print-directory vagos_tile-final vagos_tile-abstract vagos_tile-picture TILE_ECO=1

# ============================================================================
# Hand-off views of the routed tile, one session a corner; the slow one also writes the LEF
# ============================================================================
vagos_tile-abstract: vagos_tile-final
	@$(STAGE) --stage $(TILE_BUILD)/7_views_ss \
	  --in $(TILE_BUILD)/final.odb $(TILE_FLOW)/7_views.tcl $(TILE_COMMON) \
	  --out $(TILE_VIEWS)/vagos_tile_ss.lib $(TILE_VIEWS)/vagos_tile.lef \
	  -- $(TILE_ENV) KIT_RCX=$(KIT_RCX) LIBS="$(LIBS_SS)" CORNER=SS ABSTRACT=$(TILE_VIEWS) LEF_OUT=1 \
	  $(LAYOUT) $(TILE_FLOW)/7_views.tcl
	@$(STAGE) --stage $(TILE_BUILD)/7_views_tt \
	  --in $(TILE_BUILD)/final.odb $(TILE_FLOW)/7_views.tcl $(TILE_COMMON) \
	  --out $(TILE_VIEWS)/vagos_tile_tt.lib \
	  -- $(TILE_ENV) KIT_RCX=$(KIT_RCX) LIBS="$(LIBS_TT)" CORNER=TT ABSTRACT=$(TILE_VIEWS) LEF_OUT=0 \
	  $(LAYOUT) $(TILE_FLOW)/7_views.tcl
	@$(STAGE) --stage $(TILE_BUILD)/7_views_ff \
	  --in $(TILE_BUILD)/final.odb $(TILE_FLOW)/7_views.tcl $(TILE_COMMON) \
	  --out $(TILE_VIEWS)/vagos_tile_ff.lib \
	  -- $(TILE_ENV) KIT_RCX=$(KIT_RCX) LIBS="$(LIBS_FF)" CORNER=FF ABSTRACT=$(TILE_VIEWS) LEF_OUT=0 \
	  $(LAYOUT) $(TILE_FLOW)/7_views.tcl

# ============================================================================
# Pictures
# ============================================================================
vagos_tile-picture: vagos_tile-final
	@$(STAGE) --stage $(TILE_BUILD)/place_picture \
	  --in $(TILE_BUILD)/4_place.def flow/common/picture.tcl \
	  --out $(TILE_BUILD)/place.png \
	  -- env KIT_LEFS="$(KIT_LEFS)" DEF=$(TILE_BUILD)/4_place.def IMAGE=$(TILE_BUILD)/place.png IMAGE_WIDTH=1200 \
	  $(DRAW) flow/common/picture.tcl
	@$(STAGE) --stage $(TILE_BUILD)/final_picture \
	  --in $(TILE_BUILD)/final.def flow/common/picture.tcl \
	  --out $(TILE_BUILD)/final.png \
	  -- env KIT_LEFS="$(KIT_LEFS)" DEF=$(TILE_BUILD)/final.def IMAGE=$(TILE_BUILD)/final.png IMAGE_WIDTH=1200 \
	  $(DRAW) flow/common/picture.tcl

# ============================================================================
# Checks
# ============================================================================
# What CI runs for this level: the flow at full size through detailed routing
vagos_tile-ci: vagos_tile-route

# Final netlist against the RTL (tools/eqcheck.mk)
vagos_tile-equiv: vagos_tile-final
	@$(call equivalence,$(TILE_BUILD)/equiv,vagos_tile,$(TILE_RTL),$(TILE_BUILD)/final.v,$(LIBS_SS))

# Constraints and taps of the placed tile; needs the sign-off configuration
vagos_tile-early: vagos_tile-place
	@test -f signoff/vagos_tile.toml || { echo "vagos_tile-early: signoff/vagos_tile.toml is missing"; exit 1; }
	signoff run signoff/vagos_tile.toml --early $(TILE_BUILD)/4_place.def

vagos_tile-clean:
	rm -rf $(TILE_BUILD)
