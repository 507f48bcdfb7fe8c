# ============================================================================
# vagos_disp.mk
# Top flow: synthesis to placement, UPF check and picture
# ============================================================================
include flow/common/kit.mk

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

# Stage runner: a stage is redone when its inputs' content or its command changes
DISP_STAGE = $(PYTHON) scripts/stage.py --also "$(TOOL_VERSIONS)"

# Shared inputs of the layout stages
DISP_COMMON := flow/common/flow.tcl $(DISP_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl $(TILE_LEF) $(TILE_LIB_SS)

# Environment of the layout stages, slow corner, tile views last
DISP_ENV = env $(KIT_ENV) KIT_LEFS="$(KIT_LEFS) $(TILE_LEF)" LIBS="$(LIBS_SS) $(TILE_LIB_SS)" \
           SDC=$(DISP_SDC) BUILD=$(DISP_BUILD)

.PHONY: vagos_disp vagos_disp-synth vagos_disp-spine vagos_disp-upf vagos_disp-floorplan
.PHONY: vagos_disp-pdn vagos_disp-place vagos_disp-picture vagos_disp-early vagos_disp-clean

vagos_disp: vagos_disp-place vagos_disp-picture vagos_disp-upf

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

# ============================================================================
# Picture and early check
# ============================================================================
vagos_disp-picture: vagos_disp-place
	@$(DISP_STAGE) --stage $(DISP_BUILD)/place_picture \
	  --in $(DISP_BUILD)/4_place.def flow/common/picture.tcl $(TILE_LEF) \
	  --out $(DISP_BUILD)/place.png \
	  -- env KIT_LEFS="$(KIT_LEFS) $(TILE_LEF)" DEF=$(DISP_BUILD)/4_place.def IMAGE=$(DISP_BUILD)/place.png IMAGE_WIDTH=1600 \
	  $(DRAW) flow/common/picture.tcl

# Constraints and taps of the placed top; needs the sign-off configuration
vagos_disp-early: vagos_disp-place
	@test -f signoff/vagos_disp.toml || { echo "vagos_disp-early: signoff/vagos_disp.toml is missing"; exit 1; }
	signoff run signoff/vagos_disp.toml --early $(DISP_BUILD)/4_place.def

vagos_disp-clean:
	rm -rf $(DISP_BUILD)
