# ASAP7 kit settings

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

# Liberty by corner
VT_TAGS = RVT LVT SLVT
cell_libs = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
MACRO_LIBS = $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
SLOW_LIBS = $(call cell_libs,SS) $(MACRO_LIBS)
FAST_LIBS = $(call cell_libs,FF) $(MACRO_LIBS)
TYPICAL_LIBS = $(call cell_libs,TT) $(MACRO_LIBS)

# Physical views
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS = $(LEF_DIR)/fakeregfile_64x64.lef $(LEF_DIR)/fakeregfile_128x64.lef
TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Layouts for the GDS merge; the fakeregfiles have none, so they stay empty cells
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fakeregfile_.*
RC_TCL = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Cells kept out of synthesis and repair
DONT_USE = DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

# Delay cells that hold repair may use behind the clock tree, though the
# pattern *xp* above bars them; with buffers alone the top ran out of them
HOLD_CELLS = $(foreach vt,R L SL,$(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_$(vt)))
TIE_HIGH = TIEHIx1_ASAP7_75t_R H
TIE_LOW = TIELOx1_ASAP7_75t_R L
TAP_CELL = TAPCELL_ASAP7_75t_R
FILL_CELLS = $(foreach vt,R L SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
PHYSICAL_CELLS = $(TAP_CELL) $(FILL_CELLS)
SITE = asap7sc7p5t

export PLATFORM_DIR LIB_DIR TECH_LEF CELL_LEFS MACRO_LEFS TRACKS_TCL RC_TCL RCX_RULES
export SLOW_LIBS FAST_LIBS TYPICAL_LIBS DONT_USE HOLD_CELLS TIE_HIGH TIE_LOW TAP_CELL SITE
