# ASAP7 KIT
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       = $(PLATFORM_DIR)/lef

# The first flavour gives the flops, ties and clock cells, and matches the
# cells that the clock wrappers instantiate.
VT_FLAVOURS  ?= R L SL

TECH_LEF      = $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS       = $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Liberty by corner: SS 0.63 V 100 C, TT 0.7 V 0 C, FF 0.77 V 25 C
vt_tag        = $(if $(filter SL,$(1)),SLVT,$(1)VT)
corner_libs   = $(foreach vt,$(VT_FLAVOURS),\
                  $(LIB_DIR)/asap7sc7p5t_AO_$(call vt_tag,$(vt))_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(call vt_tag,$(vt))_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(call vt_tag,$(vt))_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_tag,$(vt))_$(1)_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(call vt_tag,$(vt))_$(1)_nldm_211120.lib.gz)
LIB_FILES_SS  = $(call corner_libs,SS)
LIB_FILES_TT  = $(call corner_libs,TT)
LIB_FILES_FF  = $(call corner_libs,FF)

# Cells kept out of synthesis and repair. Flops without a scan twin go, as do
# the scan flops and clock gates themselves, which only the swap and the
# clock wrappers place.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* \
                 DHLx* DLLx* SDFH* SDFL* ICGx*

SITE          = asap7sc7p5t
TAP_CELL      = TAPCELL_ASAP7_75t_R
TAP_DISTANCE  = 25
TIE_LOW_CELL  = TIELOx1_ASAP7_75t_R
TRACKS_TCL    = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SET_RC_TCL    = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES     = $(PLATFORM_DIR)/rcx_patterns.rules

# SCAN TWINS
# Each plain flop is swapped for the scan flop of the same drive and flavour.
SCAN_SWAP     = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3 \
                DFFLQNx1:SDFLx1 DFFLQNx2:SDFLx2 DFFLQNx3:SDFLx3

# SRAM VIEWS
# The kit's memories have one typical view each.
MEMORY_MASTERS = fakeram_256x64 fakeregfile_128x64
MEMORY_LEFS    = $(foreach m,$(MEMORY_MASTERS),$(LEF_DIR)/$(m).lef)
MEMORY_LIBS    = $(foreach m,$(MEMORY_MASTERS),$(LIB_DIR)/$(m).lib)

# CLOCK TREE CELLS AND WIRES
# Clock wires are estimated as M5, which has a third of the platform's
# default clock resistance.
CTS_BUFFERS     = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_R
CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_R
CTS_WIRE_LAYER  = M5
CTS_MIN_LAYER   = M4

# FILL
# Each flavour has its own implant, so each gets its own fillers.
FILL_CELLS    = $(foreach vt,$(VT_FLAVOURS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# GDS
# One cell GDS a flavour, in the order of VT_FLAVOURS.
GDS_DIR       = $(PLATFORM_DIR)/gds
SC_GDS        = $(foreach vt,$(VT_FLAVOURS),$(GDS_DIR)/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH  = $(PLATFORM_DIR)/KLayout/asap7.lyt
