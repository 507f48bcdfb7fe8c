# ============================================================================
# kit.mk
# Kit views and corners of every level
# ============================================================================

ifndef KIT_MK
KIT_MK := 1

# Platform
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR  := $(PLATFORM_DIR)/lef

# Sign-off's port budget procs, which the SDC files source
SIGNOFF_SDC_DIR ?= /opt/signoff

# Flavours in use; SLVT is added only where timing needs it
KIT_VT ?= LVT RVT

# Liberty of one corner (SS, TT, FF) for the flavours in $(2)
kit_libs = $(foreach vt,$(2), \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

LIBS_SS := $(strip $(call kit_libs,SS,$(KIT_VT)))
LIBS_TT := $(strip $(call kit_libs,TT,$(KIT_VT)))
LIBS_FF := $(strip $(call kit_libs,FF,$(KIT_VT)))

# Technology first, then one cell LEF a flavour
vt_tag = $(patsubst %VT,%,$(1))
KIT_TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
KIT_LEFS     := $(KIT_TECH_LEF) $(foreach vt,$(KIT_VT),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# Barred cells: DFFHQx4 and DFFLQx4 have no scan twin; the weak xp cells crowd their pins. The CKINVDC
# inverters are clock-tree cells and serve no data path: the trees use BUF cells alone, and repair put a
# CKINVDCx20 into a tile scan chain in the utilisation trial
KIT_DONT_USE := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* CKINVDC*_ASAP7_75t_*

# Synthesis also bars scan cells, which the layout swaps in
SYNTH_DONT_USE := $(KIT_DONT_USE) SDF*_ASAP7_75t_*

# Layout set-up files read at run time, never copied
KIT_RC      := $(PLATFORM_DIR)/setRC.tcl
KIT_TRACKS  := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
KIT_RCX     := $(PLATFORM_DIR)/rcx_patterns.rules

# Stream-out: cell layouts of the flavours in use and the layer map
KIT_GDS     := $(foreach vt,$(KIT_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
KIT_LYT     := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Environment of every layout stage
KIT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) \
          KIT_LEFS="$(KIT_LEFS)" \
          KIT_RC=$(KIT_RC) \
          KIT_TRACKS=$(KIT_TRACKS) \
          KIT_DONT_USE="$(KIT_DONT_USE)" \
          SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR)

endif
