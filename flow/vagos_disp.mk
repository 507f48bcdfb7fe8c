# ============================================================================
# vagos_disp.mk
# Top flow: synthesis to GDS, pictures, ECO and checks
# ============================================================================
include flow/common/kit.mk
include tools/eqcheck_disp.mk

DISP_BUILD   ?= build/vagos_disp
DISP_REPORTS := $(DISP_BUILD)/reports
DISP_FLOW    := flow/vagos_disp
DISP_SDC     := constraints/vagos_disp.flow.sdc
DISP_UPF     := upf/vagos_disp.upf

# Every RTL file, the package first; the tile stays a black box
DISP_RTL := rtl/vagos_pkg.sv $(filter-out rtl/vagos_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The hardened tile: its placed abstract
TILE_ABSTRACT ?= build/vagos_tile/abstract
TILE_LEF      ?= $(TILE_ABSTRACT)/vagos_tile.lef
TILE_LIB_SS   ?= $(TILE_ABSTRACT)/vagos_tile_ss.lib
TILE_LIB_FF   ?= $(TILE_ABSTRACT)/vagos_tile_ff.lib

# The routed tile: stream, netlist and wires
TILE_GDS      ?= build/vagos_tile/final.gds
TILE_NETLIST  ?= build/vagos_tile/final.v
TILE_SPEF     ?= build/vagos_tile/final.spef

# Stage runner: a stage is redone when its inputs' content or its command changes
DISP_STAGE = $(PYTHON) scripts/stage.py --also "$(TOOL_VERSIONS)"

# Shared inputs of the layout stages
DISP_COMMON := flow/common/flow.tcl $(DISP_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl $(TILE_LEF) $(TILE_LIB_SS)

# Environment of the layout stages, slow corner, tile views last
DISP_ENV = env $(KIT_ENV) KIT_LEFS="$(KIT_LEFS) $(TILE_LEF)" LIBS="$(LIBS_SS) $(TILE_LIB_SS)" \
           SDC=$(DISP_SDC) BUILD=$(DISP_BUILD)

# From the clock tree on, setup at the slow corner and hold at the fast one together
DISP_ENV_CORNERS = $(DISP_ENV) CORNERS="slow fast" \
                   LIBS_SLOW="$(LIBS_SS) $(TILE_LIB_SS)" LIBS_FAST="$(LIBS_FF) $(TILE_LIB_FF)" KIT_RCX=$(KIT_RCX)

# Hand-off inputs: cell layouts of the flavours in use, stream layer map
DISP_ENV_FINAL = $(DISP_ENV_CORNERS) KIT_GDS="$(KIT_GDS)" KIT_LYT=$(KIT_LYT)

# The final stage reads the ECO's database: hold margins at the fast corner in func and shift, which the
# route stage's repair leaves short on a few port ends (8_eco.ends.rpt). DISP_ECO=0 reads the routed one
DISP_ECO ?= 1
DISP_ROUTED = $(if $(filter 1,$(DISP_ECO)),8_eco,6_route)
DISP_SHIFT_SDC := constraints/vagos_disp.shift.sdc

# Sign-off's inputs and the hand-off files; the stream is merged with the tile's after the stage
DISP_FINAL := $(addprefix $(DISP_BUILD)/final.,odb def v spef sdc) $(DISP_BUILD)/7_top.gds

.PHONY: vagos_disp vagos_disp-synth vagos_disp-spine vagos_disp-upf vagos_disp-floorplan
.PHONY: vagos_disp-pdn vagos_disp-place vagos_disp-cts vagos_disp-route vagos_disp-final vagos_disp-flat
.PHONY: vagos_disp-eco vagos_disp-eco-stage vagos_disp-picture vagos_disp-ci vagos_disp-equiv vagos_disp-early vagos_disp-clean

vagos_disp: vagos_disp-final vagos_disp-flat vagos_disp-picture vagos_disp-upf

# ============================================================================
# Synthesis
# ============================================================================
vagos_disp-synth:
	@test -f $(TILE_LEF) -a -f $(TILE_LIB_SS) || { echo "vagos_disp: no tile abstract in $(TILE_ABSTRACT); make vagos_tile-abstract"; exit 1; }
	@mkdir -p $(DISP_REPORTS)
	@$(DISP_STAGE) --stage $(DISP_BUILD)/1_synth \
	  --in $(DISP_RTL) $(DISP_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl tools/synth.tcl $(TILE_LIB_SS) \
	  --out $(DISP_BUILD)/1_synth.v \
	  -- $(SYNTHESIZE) -level vagos_disp -top vagos_disp -blackbox vagos_tile \
	  -files "$(DISP_RTL)" -sdc $(DISP_SDC) -sdc_dir $(SIGNOFF_SDC_DIR) \
	  -libs "$(LIBS_SS) $(TILE_LIB_SS)" -lefs "$(KIT_LEFS) $(TILE_LEF)" -dont_use "$(SYNTH_DONT_USE)" \
	  -out $(DISP_BUILD)/1_synth.v -reports $(DISP_REPORTS)

# Wires across each column boundary, which size the spine
vagos_disp-spine: vagos_disp-synth
	@$(DISP_STAGE) --stage $(DISP_BUILD)/1_spine \
	  --in $(DISP_BUILD)/1_synth.v $(TILE_LEF) $(DISP_FLOW)/spine_wires.py \
	  --out $(DISP_REPORTS)/1_spine_wires.rpt \
	  -- $(PYTHON) $(DISP_FLOW)/spine_wires.py $(DISP_BUILD)/1_synth.v $(TILE_LEF) \
	  $(DISP_REPORTS)/1_spine_wires.rpt $(KIT_LEFS)

# Domains and isolation read on the netlist, clamps traced
vagos_disp-upf: vagos_disp-synth
	@$(DISP_STAGE) --stage $(DISP_BUILD)/1_upf \
	  --in $(DISP_BUILD)/1_synth.v $(DISP_UPF) $(DISP_FLOW)/check_upf.tcl $(TILE_LEF) $(TILE_LIB_SS) \
	  --out $(DISP_REPORTS)/1_upf_check.rpt \
	  -- env KIT_LEFS="$(KIT_LEFS)" TILE_LEF=$(TILE_LEF) LIBS="$(LIBS_SS) $(TILE_LIB_SS)" \
	  NETLIST=$(DISP_BUILD)/1_synth.v UPF=$(DISP_UPF) REPORT=$(DISP_REPORTS)/1_upf_check.rpt \
	  $(DRAW_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(DISP_FLOW)/check_upf.tcl

# ============================================================================
# Layout
# ============================================================================
vagos_disp-floorplan: vagos_disp-spine
	@$(DISP_STAGE) --stage $(DISP_BUILD)/2_floorplan \
	  --in $(DISP_BUILD)/1_synth.v $(DISP_REPORTS)/1_spine_wires.rpt $(DISP_FLOW)/2_floorplan.tcl $(DISP_COMMON) \
	  --out $(DISP_BUILD)/2_floorplan.odb \
	  -- $(DISP_ENV) $(LAYOUT) $(DISP_FLOW)/2_floorplan.tcl

vagos_disp-pdn: vagos_disp-floorplan
	@$(DISP_STAGE) --stage $(DISP_BUILD)/3_pdn \
	  --in $(DISP_BUILD)/2_floorplan.odb $(DISP_FLOW)/3_pdn.tcl $(DISP_COMMON) \
	  --out $(DISP_BUILD)/3_pdn.odb $(DISP_BUILD)/vagos_disp.bumps.toml \
	  -- $(DISP_ENV) $(LAYOUT) $(DISP_FLOW)/3_pdn.tcl

vagos_disp-place: vagos_disp-pdn
	@$(DISP_STAGE) --stage $(DISP_BUILD)/4_place \
	  --in $(DISP_BUILD)/3_pdn.odb $(DISP_FLOW)/4_place.tcl flow/common/scan_swap.tcl flow/common/scan_stitch.tcl $(DISP_COMMON) \
	  --out $(DISP_BUILD)/4_place.odb $(DISP_BUILD)/4_place.def $(DISP_BUILD)/4_place.v \
	  -- $(DISP_ENV) $(LAYOUT) $(DISP_FLOW)/4_place.tcl

vagos_disp-cts: vagos_disp-place
	@$(DISP_STAGE) --stage $(DISP_BUILD)/5_cts \
	  --in $(DISP_BUILD)/4_place.odb $(DISP_FLOW)/5_cts.tcl flow/common/clock_report.tcl $(DISP_COMMON) $(TILE_LIB_FF) \
	  --out $(DISP_BUILD)/5_cts.odb \
	  -- $(DISP_ENV_CORNERS) $(LAYOUT) $(DISP_FLOW)/5_cts.tcl

vagos_disp-route: vagos_disp-cts
	@$(DISP_STAGE) --stage $(DISP_BUILD)/6_route \
	  --in $(DISP_BUILD)/5_cts.odb $(DISP_FLOW)/6_route.tcl $(DISP_COMMON) $(TILE_LIB_FF) \
	  --out $(DISP_BUILD)/6_grt.odb $(DISP_BUILD)/6_route.odb $(DISP_BUILD)/6_route.spef \
	  -- $(DISP_ENV_CORNERS) $(LAYOUT) $(DISP_FLOW)/6_route.tcl

vagos_disp-final: $(if $(filter 1,$(DISP_ECO)),vagos_disp-eco-stage,vagos_disp-route)
	@test -f $(TILE_GDS) || { echo "vagos_disp: no routed tile stream $(TILE_GDS); make vagos_tile"; exit 1; }
	@$(DISP_STAGE) --stage $(DISP_BUILD)/7_final \
	  --in $(DISP_BUILD)/$(DISP_ROUTED).odb $(DISP_FLOW)/7_final.tcl flow/common/clock_report.tcl $(DISP_COMMON) \
	    $(TILE_LIB_FF) \
	  --out $(DISP_FINAL) \
	  -- $(DISP_ENV_FINAL) ROUTED=$(DISP_ROUTED) $(LAYOUT) $(DISP_FLOW)/7_final.tcl
	@$(DISP_STAGE) --stage $(DISP_BUILD)/7_gds \
	  --in $(DISP_BUILD)/7_top.gds $(TILE_GDS) $(DISP_FLOW)/merge_gds.py \
	  --out $(DISP_BUILD)/final.gds \
	  -- $(PYTHON) $(DISP_FLOW)/merge_gds.py $(DISP_BUILD)/7_top.gds $(TILE_GDS) $(DISP_BUILD)/final.gds

# Flat clock of the top and its eight routed tiles: insertion and skew over every register
vagos_disp-flat: vagos_disp-final
	@$(DISP_STAGE) --stage $(DISP_BUILD)/7_flat \
	  --in $(DISP_BUILD)/final.v $(DISP_BUILD)/final.spef $(TILE_NETLIST) $(TILE_SPEF) $(DISP_FLOW)/7_flat.tcl $(DISP_SDC) \
	  --out $(DISP_REPORTS)/7_flat.clock.rpt \
	  -- env SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) LIBS_SLOW="$(LIBS_SS)" LIBS_FAST="$(LIBS_FF)" \
	  TOP_NETLIST=$(DISP_BUILD)/final.v TOP_SPEF=$(DISP_BUILD)/final.spef \
	  TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(TILE_SPEF) SDC=$(DISP_SDC) REPORT=$(DISP_REPORTS)/7_flat.clock.rpt \
	  $(LAYOUT) $(DISP_FLOW)/7_flat.tcl

# ============================================================================
# ECO on the routed database, for the last violations
# ============================================================================
# Ends under margin in shift, in a session of their own, then the ECO in func with them
vagos_disp-eco-stage: vagos_disp-route
	@$(DISP_STAGE) --stage $(DISP_BUILD)/8_eco_ends \
	  --in $(DISP_BUILD)/6_route.odb $(DISP_BUILD)/6_route.spef $(DISP_FLOW)/8_eco_ends.tcl $(DISP_FLOW)/eco_ends.tcl \
	    $(DISP_COMMON) $(DISP_SHIFT_SDC) $(TILE_LIB_FF) \
	  --out $(DISP_BUILD)/8_eco.shift_ends.tsv \
	  -- $(DISP_ENV_CORNERS) SDC=$(DISP_SHIFT_SDC) ROUTE_SPEF=$(DISP_BUILD)/6_route.spef \
	  HOLD_ENDS_OUT=$(DISP_BUILD)/8_eco.shift_ends.tsv $(LAYOUT) $(DISP_FLOW)/8_eco_ends.tcl
	@$(DISP_STAGE) --stage $(DISP_BUILD)/8_eco \
	  --in $(DISP_BUILD)/6_route.odb $(DISP_BUILD)/8_eco.shift_ends.tsv $(DISP_FLOW)/8_eco.tcl $(DISP_FLOW)/eco_ends.tcl \
	    $(DISP_COMMON) $(TILE_LIB_FF) \
	  --out $(DISP_BUILD)/8_eco.odb \
	  -- $(DISP_ENV_CORNERS) HOLD_ENDS_IN=$(DISP_BUILD)/8_eco.shift_ends.tsv $(LAYOUT) $(DISP_FLOW)/8_eco.tcl

vagos_disp-eco: vagos_disp-eco-stage
	@$(MAKE) --no-print-directory vagos_disp-final vagos_disp-flat vagos_disp-picture DISP_ECO=1

# ============================================================================
# Pictures and checks
# ============================================================================
# The routed picture leaves out the M8 and M9 mesh, which would cover the spine
vagos_disp-picture: vagos_disp-final
	@$(DISP_STAGE) --stage $(DISP_BUILD)/place_picture \
	  --in $(DISP_BUILD)/4_place.def flow/common/picture.tcl $(TILE_LEF) \
	  --out $(DISP_BUILD)/place.png \
	  -- env KIT_LEFS="$(KIT_LEFS) $(TILE_LEF)" DEF=$(DISP_BUILD)/4_place.def IMAGE=$(DISP_BUILD)/place.png IMAGE_WIDTH=1600 \
	  $(DRAW) flow/common/picture.tcl
	@$(DISP_STAGE) --stage $(DISP_BUILD)/final_picture \
	  --in $(DISP_BUILD)/final.def flow/common/picture.tcl $(TILE_LEF) \
	  --out $(DISP_BUILD)/final.png \
	  -- env KIT_LEFS="$(KIT_LEFS) $(TILE_LEF)" DEF=$(DISP_BUILD)/final.def IMAGE=$(DISP_BUILD)/final.png IMAGE_WIDTH=1600 HIDE_LAYERS="M8 M9" \
	  $(DRAW) flow/common/picture.tcl

# What CI runs for this level: the flow at full size through detailed routing
vagos_disp-ci: vagos_disp-route

# Final top netlist against the RTL, the tile a black box (tools/eqcheck_disp.mk)
vagos_disp-equiv: vagos_disp-final
	@$(call equivalence_top,$(DISP_BUILD)/equiv,vagos_disp,vagos_tile,$(DISP_RTL),$(DISP_BUILD)/final.v,$(LIBS_SS))

# Constraints and taps of the placed top; needs the sign-off configuration
vagos_disp-early: vagos_disp-place
	@test -f signoff/vagos_disp.toml || { echo "vagos_disp-early: signoff/vagos_disp.toml is missing"; exit 1; }
	signoff run signoff/vagos_disp.toml --early $(DISP_BUILD)/4_place.def

vagos_disp-clean:
	rm -rf $(DISP_BUILD)
