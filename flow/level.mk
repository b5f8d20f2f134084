# Stages of one level

include flow/platform.mk
include tools/tools.mk
include flow/$(LEVEL).mk

B = build/$(LEVEL)
EXTRA_LEFS ?=
EXTRA_LIBS ?=
EXTRA_FAST_LIBS ?=
EXTRA_GDS ?=
export EXTRA_LEFS EXTRA_LIBS EXTRA_FAST_LIBS
export BUILD_DIR = $(B)
export LEVEL

SOURCES := $(shell python3 scripts/design_files.py files $(SOURCES_FROM))
INCLUDES := $(shell python3 scripts/design_files.py inc $(SOURCES_FROM))
ifeq ($(strip $(SOURCES)),)
$(error no sources found from $(SOURCES_FROM))
endif

hash = python3 scripts/stage_hash.py

.PHONY: synth place tree global-route route routed-reports report FORCE
FORCE:

# Synthesis
synth: $(B)/synth.v

$(B)/synth.hash: $(SYNTH_EXTRA_INPUTS) FORCE
	@mkdir -p $(B)/logs
	@$(hash) $@ --files $(SOURCES) $(FUNC_SDC) tools/synth.tcl flow/platform.mk $(SYNTH_EXTRA_INPUTS) \
	  --values "TOP=$(TOP)" "BLACKBOXES=$(BLACKBOXES)" "INCLUDES=$(INCLUDES)" \
	    "EFFORT=$(SYNTH_EFFORT)" "UNIT_SIZE=$(SYNTH_UNIT_SIZE)" "THREADS=$(SYNTH_THREADS)"

$(B)/synth.v: $(B)/synth.hash
	@echo "synthesis of $(TOP)"
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(B) SYNTH_SDC=$(FUNC_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_UNIT_SIZE=$(SYNTH_UNIT_SIZE) SYNTH_SOURCES="$(SOURCES)" SYNTH_INCLUDES="$(INCLUDES)" \
	  SYNTH_BLACKBOXES="$(BLACKBOXES)" SYNTH_EXTRA_LIBS="$(EXTRA_LIBS)" \
	  $(call run_synthesis,$(B)/logs/0_synth.log)
	@tail -n 4 $(B)/logs/0_synth.log

# Layout stages: $(1) stage, $(2) script, $(3) database or netlist read, $(4) settings read,
# $(5) settings given to this stage alone, $(6) further files read
LAYOUT_INPUTS = flow/open.tcl flow/platform.mk $(REPAIR_HOOK) $(FUNC_SDC) $(EXTRA_LEFS) $(EXTRA_LIBS)

define layout_stage
$(B)/$(1).hash: $(3) $(6) FORCE
	@$(hash) $$@ --files $(2) $(3) $(LAYOUT_INPUTS) $(6) --values "THREADS=$(PNR_THREADS)" \
	  $(foreach name,$(4) $(5),"$(name)=$($(name))")

$(B)/$(1).odb: $(B)/$(1).hash
	@echo "stage $(1) of $(TOP)"
	IN_DB=$(3) OUT_DB=$$@ STAGE=$(1) $(foreach name,$(5),$(name)="$($(name))") $$(call run_layout,$(2),$(B)/logs/$(1).log)
	@grep -E '^(stage|figure|RAM )' $(B)/logs/$(1).log || true
endef

$(eval $(call layout_stage,1_floorplan,$(FLOORPLAN_TCL),$(B)/synth.v,TOP CORE_MARGIN $(FLOORPLAN_SETTINGS)))
$(eval $(call layout_stage,2_macros,$(MACROS_TCL),$(B)/1_floorplan.odb,MACRO_HALO $(FLOORPLAN_SETTINGS)))
$(eval $(call layout_stage,3_taps,flow/taps.tcl,$(B)/2_macros.odb,MACRO_HALO TAP_DISTANCE))
$(eval $(call layout_stage,4_grid,$(GRID_TCL),$(B)/3_taps.odb,MACRO_HALO $(GRID_SETTINGS)))
$(eval $(call layout_stage,5_pins,$(PINS_TCL),$(B)/4_grid.odb,PIN_LAYERS_EDGE PIN_LAYERS_SOUTH MACRO_HALO,PIN_DEPTH,flow/pin_slots.tcl))
$(eval $(call layout_stage,6_scan_swap,flow/scan_swap.tcl,$(B)/5_pins.odb,))
$(eval $(call layout_stage,7_global_place,flow/global_place.tcl,$(B)/6_scan_swap.odb,PLACE_DENSITY PLACE_PADDING MIN_ROUTING_LAYER MAX_ROUTING_LAYER,GATE_CLOCK_LEAD))
$(eval $(call layout_stage,8_scan_stitch,flow/scan_stitch.tcl,$(B)/7_global_place.odb,SCAN_CHAIN_PORTS SCAN_CHAIN_CLOCKS))
$(eval $(call layout_stage,9_spares,flow/spares.tcl,$(B)/8_scan_stitch.odb,SPARE_PITCH SPARE_LOOP_REGISTERS))
$(eval $(call layout_stage,10_detail_place,flow/detail_place.tcl,$(B)/9_spares.odb,MIN_ROUTING_LAYER MAX_ROUTING_LAYER LOOP_THROUGH LOOP_MARGIN REPAIR_HOOK PLACE_PADDING,GATE_CLOCK_LEAD))

place: $(B)/10_detail_place.odb

# Clock tree and repair behind it, at the slow and fast corners, in the
# functional and the shift mode with sign-off's own constraints, so that
# hold repair mends the shift paths too
TREE_ENV = CORNERS FLOW_MODES REVISION_PATHS CLOCK_ROUTING_LAYERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_PADDING
TIMED_ENV = $(TREE_ENV) CLOCK_TREE_BUILT RAM_MASTERS
CORNERS = slow fast
FLOW_MODES = func shift
CLOCK_TREE_BUILT = 1
ROUTE_CALLS = 3
TREE_FILES = $(FUNC_SDC) $(SHIFT_SDC) scripts/clock_report.tcl

$(eval $(call layout_stage,11_clock_tree,flow/clock_tree.tcl,$(B)/10_detail_place.odb,,\
  $(TREE_ENV) CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW RAM_MASTERS RAM_CLOCK_LEAD RAM_ROOT_BUFFER RAM_ROOT_BUFFERS RAM_LEAD_PIN RAM_GATE_CELL RAM_GATE_OFFSET \
  RAM_TREE_SKEW RAM_DELAY_BUFFERS RAM_DELAY_STAGES,$(TREE_FILES) flow/clock_trace.tcl))

# Chains reordered on the built tree, each leaf's flops linked together
$(eval $(call layout_stage,11_scan_order,flow/scan_order.tcl,$(B)/11_clock_tree.odb,SCAN_CHAIN_PORTS,\
  PLACE_PADDING SCAN_LEAF_BAND SCAN_LINK_BUFFER SCAN_LINK_REACH))

$(eval $(call layout_stage,12_tree_repair,flow/tree_repair.tcl,$(B)/11_scan_order.odb,,\
  $(TIMED_ENV) SETUP_MARGIN HOLD_MARGIN PORT_HOLD_MARGIN PORT_BUFFER LOOP_THROUGH LOOP_MARGIN REPAIR_SETTINGS ECO_TAPS,\
  $(TREE_FILES) $(REPAIR_SETTINGS) $(ECO_TAPS)))

tree: $(B)/12_tree_repair.odb

# Routing: global routes judged for overflow and timing before any detailed
# routing, fill ahead of the detailed router, and the routed layout's files
$(eval $(call layout_stage,13_global_route,flow/global_route.tcl,$(B)/12_tree_repair.odb,,\
  $(TIMED_ENV) ROUTING_ADJUSTMENT ROUTING_ITERATIONS SETUP_MARGIN HOLD_MARGIN PORT_HOLD_MARGIN LOOP_THROUGH LOOP_MARGIN REPAIR_SETTINGS,\
  $(TREE_FILES) $(REPAIR_SETTINGS)))
$(eval $(call layout_stage,14_detail_route,flow/detail_route.tcl,$(B)/13_global_route.odb,,\
  $(TIMED_ENV) FILL_CELLS ROUTE_CALLS,$(TREE_FILES)))
# The last misses on the routed layout, where a level asks for it, are
# mended by an ECO on the routed database before the final files
ROUTE_ECO ?=
ifneq ($(ROUTE_ECO),)
ECO_SPEF = $(B)/14_detail_route.spef
ECO_REPAIR_HOOK = tools/eco_repair.tcl
$(eval $(call layout_stage,14_route_eco,flow/route_eco.tcl,$(B)/14_detail_route.odb,,\
  $(TIMED_ENV) ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_UNPAD ECO_PAD_PINS ECO_PAD_CELL PORT_HOLD_MARGIN PORT_BUFFER ECO_SPEF FILL_CELLS REPAIR_SETTINGS ECO_REPAIR_HOOK,$(TREE_FILES) $(REPAIR_SETTINGS) $(ECO_SPEF) $(ECO_REPAIR_HOOK)))
ROUTED_DB = $(B)/14_route_eco.odb
$(B)/14_detail_route.def: $(B)/14_detail_route.odb
	@test -s $@ || { echo "the routing stage wrote no $@"; exit 1; }
else
ROUTED_DB = $(B)/14_detail_route.odb
endif

$(eval $(call layout_stage,15_final,flow/final.tcl,$(ROUTED_DB),,\
  $(TIMED_ENV) PHYSICAL_CELLS,$(TREE_FILES)))

global-route: $(B)/13_global_route.odb
route: $(B)/final.gds $(B)/routed.png routed-reports

$(B)/final.def $(B)/final.v: $(B)/15_final.odb
	@test -s $@ || { echo "the final stage wrote no $@"; exit 1; }

# Extraction of a routed layout from its DEF in the open timer, as sign-off
# makes it, with the platform's via resistance. The router's own extraction
# read the slice's setup 6 ps worse than sign-off, and its routed repair read
# the top's 62 ps worse, so every stage after routing times from this one.
EXTRACT_FILES = flow/extract.tcl flow/platform.mk $(RCX_RULES) $(RC_TCL) $(EXTRA_LEFS)

$(B)/%.spef.hash: $(B)/%.def FORCE
	@$(hash) $@ --files $(EXTRACT_FILES) $(B)/$*.def

$(B)/%.spef: $(B)/%.spef.hash
	@echo "extraction of $(B)/$*.def"
	EXTRACT_DEF=$(B)/$*.def EXTRACT_SPEF=$@ timeout -k 30 $(LAYOUT_WALL_LIMIT) \
	  openroad -no_splash -no_init -threads $(PNR_THREADS) -exit flow/extract.tcl > $(B)/logs/extract_$*.log 2>&1 \
	  || { tail -n 20 $(B)/logs/extract_$*.log; exit 1; }
	@test -s $@ || { echo "the extraction wrote no $@"; exit 1; }

# Routed timing in each of sign-off's modes from that extraction, one mode a
# session, which the checks of slack and clocks read
ROUTED_MODES = func shift
routed_sdc_func = $(FUNC_SDC)
routed_sdc_shift = $(SHIFT_SDC)

$(B)/routed_%.hash: $(B)/15_final.odb $(B)/final.spef FORCE
	@$(hash) $@ --files flow/routed_report.tcl $(B)/15_final.odb $(B)/final.spef $(LAYOUT_INPUTS) \
	  $(routed_sdc_$*) $(TREE_FILES) --values "THREADS=$(PNR_THREADS)" "LOOP_THROUGH=$(LOOP_THROUGH)"

$(B)/logs/routed_%.log: $(B)/routed_%.hash
	@echo "routed timing of $(TOP) in mode $*"
	IN_DB=$(B)/15_final.odb STAGE=routed_$* CORNERS="$(CORNERS)" FLOW_SDC=$(routed_sdc_$*) CLOCK_TREE_BUILT=1 \
	  CLOCK_ROUTING_LAYERS=$(CLOCK_ROUTING_LAYERS) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) RAM_MASTERS="$(RAM_MASTERS)" ROUTED_SPEF=$(B)/final.spef \
	  ROUTED_MODE=$* LOOP_THROUGH="$(LOOP_THROUGH)" $(call run_layout,flow/routed_report.tcl,$@.part)
	@mv $@.part $@
	@grep -E '^figure (setup|hold|loop)' $@ || true

routed-reports: $(foreach mode,$(ROUTED_MODES),$(B)/logs/routed_$(mode).log)

.PRECIOUS: $(B)/%.spef.hash $(B)/%.spef $(B)/routed_%.hash

# GDS: the routed DEF with the cells' layouts merged in by KLayout, through
# the platform's layer map
$(B)/final.gds: $(B)/final.def flow/stream_gds.py $(GDS_FILES) $(EXTRA_GDS)
	GDS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(EXTRA_LEFS)" GDS_CELLS="$(GDS_FILES) $(EXTRA_GDS)" \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' GDS_TECH=$(KLAYOUT_TECH) \
	  klayout -zz -rd design=$(TOP) -rd def=$(B)/final.def -rd out=$@ -r flow/stream_gds.py > $(B)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(B)/logs/gds.log; exit 1; }
	@grep -E '^(stage|figure)' $(B)/logs/gds.log || true

# Picture of the routed layout
$(B)/routed.png: $(B)/final.def flow/picture.tcl
	PICTURE_DEF=$(B)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(B)/logs/routed_picture.log 2>&1
	@test -s $@ || { echo "no picture in $@"; exit 1; }

# Reports, the placed DEF and netlist, and the picture
report: $(B)/placed.def

$(B)/report.hash: $(B)/10_detail_place.odb FORCE
	@$(hash) $@ --files flow/report.tcl flow/picture.tcl $(B)/10_detail_place.odb $(LAYOUT_INPUTS) \
	  --values "PICTURE_WIDTH=$(PICTURE_WIDTH)"

$(B)/placed.def: $(B)/report.hash
	@echo "reports of $(TOP)"
	IN_DB=$(B)/10_detail_place.odb STAGE=report $(call run_layout,flow/report.tcl,$(B)/logs/report.log)
	@grep -E '^(stage|figure)' $(B)/logs/report.log || true
	PICTURE_DEF=$(B)/placed.def PICTURE_PNG=$(B)/placed.png PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(B)/logs/picture.log 2>&1
	@test -s $(B)/placed.png || { echo "no picture in $(B)/placed.png"; exit 1; }

# Floorplan, scan, spare-cell and threshold-voltage checks of the placed level
check: $(B)/placed.def
	python3 scripts/check_floorplan.py --level $(CHECK_LEVEL) --def $(B)/placed.def \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) $(EXTRA_LEFS) --floorplan-log $(B)/logs/1_floorplan.log \
	  --limits signoff/$(LEVEL).limits.toml --max-routing-layer $(MAX_ROUTING_LAYER) \
	  $(if $(CORE_UTILIZATION),--utilization $(CORE_UTILIZATION)) --halo $(MACRO_HALO) --edge-layers $(PIN_LAYERS_EDGE) \
	  --chains $(join $(addsuffix :,$(SCAN_CHAIN_PORTS)),$(SCAN_CHAIN_CLOCKS))
	python3 scripts/check_spares.py --def $(B)/placed.def --lef $(CELL_LEFS) $(MACRO_LEFS) $(EXTRA_LEFS) --max-used 0
	python3 scripts/count_vt.py $(B)/placed.v --max-slvt-pct 32 --macros $(VT_EXEMPT)

# Views of a hardened level from its routed layout: the abstract and a
# timing model for each corner, each corner in a session of its own and from
# the functional constraints without driving cells, which the model would
# count into every arc. scan_en is left free there, so that the model has
# checks at scan_en and the top's shift mode times the scan enables inside
# the slices; the top's functional constraints hold scan_en low again. The
# model also has checks at scan_in, because the SI hold check holds whatever
# scan_en is.
views: $(B)/$(TOP).lef $(B)/$(TOP)_fast.lib $(B)/$(TOP)_typical.lib

$(B)/views.sdc: $(FUNC_SDC) flow/level.mk
	grep -v set_driving_cell $(FUNC_SDC) | grep -v -x 'set_case_analysis 0 \[get_ports scan_en\]' > $@.part || true
	@test $$(($$(grep -v -c set_driving_cell $(FUNC_SDC)) - $$(wc -l < $@.part))) -eq 1 \
	  || { echo "expected one case analysis on scan_en in $(FUNC_SDC)"; rm -f $@.part; exit 1; }
	mv $@.part $@

VIEW_INPUTS = flow/views.tcl $(B)/15_final.odb $(B)/final.spef $(B)/views.sdc flow/platform.mk

$(B)/views.hash: $(B)/15_final.odb $(B)/final.spef $(B)/views.sdc FORCE
	@$(hash) $@ --files $(VIEW_INPUTS) --values "LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)" "THREADS=$(PNR_THREADS)"

view = IN_DB=$(B)/15_final.odb VIEW_SPEF=$(B)/final.spef VIEW_SDC=$(B)/views.sdc VIEW_LIBS="$(1)" VIEW_CORNER=$(2) VIEW_LIB=$(3) VIEW_LEF=$(4) \
  $(call run_layout,flow/views.tcl,$(B)/logs/views_$(2).log)

$(B)/$(TOP).lef: $(B)/views.hash
	$(call view,$(SLOW_LIBS),slow,$(B)/$(TOP)_slow.lib,$@)

$(B)/$(TOP)_fast.lib: $(B)/$(TOP).lef
	$(call view,$(FAST_LIBS),fast,$@,)

$(B)/$(TOP)_typical.lib: $(B)/$(TOP)_fast.lib
	$(call view,$(TYPICAL_LIBS),typical,$@,)

# Open a saved stage with a script of your own, for a look at its paths or
# congestion: make -f flow/level.mk LEVEL=... look LOOK_DB=... LOOK_TCL=...
.PHONY: look
look:
	IN_DB=$(LOOK_DB) STAGE=look CORNERS="$(CORNERS)" FLOW_MODES="$(FLOW_MODES)" CLOCK_TREE_BUILT=1 \
	  CLOCK_ROUTING_LAYERS=$(CLOCK_ROUTING_LAYERS) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) $(call run_look,$(LOOK_TCL))
