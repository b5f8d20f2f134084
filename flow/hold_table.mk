# Hold buffers by path

# Build folder whose routed levels, B0 included, and sign-off extraction are
# read. The extraction comes from a whole sign-off run, so the target builds
# nothing by default; HOLD_FLOW=signoff makes the folder first
HOLD_BUILD ?= build
HOLD_FLOW ?=

ifndef HOLD_SESSION

.PHONY: hold-table

hold-table: $(HOLD_FLOW)
	$(MAKE) --no-print-directory -f flow/hold_table.mk HOLD_SESSION=1 HOLD_BUILD=$(HOLD_BUILD) hold-table-run

# Hold slack of a direct scan link between two flops on one leaf of the tree,
# at both levels and at FF and SS, on the routed levels of HOLD_BUILD
.PHONY: link-slack

link-slack:
	$(MAKE) --no-print-directory -f flow/hold_table.mk HOLD_SESSION=1 HOLD_BUILD=$(HOLD_BUILD) link-slack-run

else

include flow/platform.mk
include tools/tools.mk

HOLD_OUT = build/hold_table
HOLD_THREADS = 4
HOLD_CORNER = FF
hold_slice = top=reduce_slice func_sdc=constraints/reduce_slice.func.sdc shift_sdc=constraints/reduce_slice.shift.sdc
hold_engine = top=reduce_engine slice=reduce_slice func_sdc=constraints/reduce_engine.func.sdc \
  shift_sdc=constraints/reduce_engine.shift.sdc

# Each level and revision: its netlist and the extraction of its sign-off
# configuration, the slice's at the top, and the logs of its stages
hold_config = --config name=$(1) revision=$(2) level=$(3) netlist=$(HOLD_BUILD)/$(4)/final.v \
  spef=$(HOLD_BUILD)/signoff/$(1)/parasitics/$(HOLD_CORNER).spef $(addprefix logs=,$(5))

.PHONY: hold-table-run

hold-table-run:
	@mkdir -p $(HOLD_OUT)
	python3 scripts/hold_table.py --tcl scripts/hold_paths.tcl --threads $(HOLD_THREADS) --out $(HOLD_OUT) \
	  --corner $(HOLD_CORNER) --libs $(FAST_LIBS) \
	  $(call hold_config,reduce_slice,A0,slice,reduce_slice,$(HOLD_BUILD)/reduce_slice/logs) $(hold_slice) \
	  $(call hold_config,reduce_slice_b0,B0,slice,b0/reduce_slice,$(HOLD_BUILD)/reduce_slice/logs $(HOLD_BUILD)/b0/reduce_slice/logs) \
	    $(hold_slice) \
	  $(call hold_config,reduce_engine,A0,top,reduce_engine,$(HOLD_BUILD)/reduce_engine/logs) $(hold_engine) \
	    slice_netlist=$(HOLD_BUILD)/reduce_slice/final.v \
	    slice_spef=$(HOLD_BUILD)/signoff/reduce_slice/parasitics/$(HOLD_CORNER).spef \
	  $(call hold_config,reduce_engine_b0,B0,top,b0/reduce_engine,$(HOLD_BUILD)/reduce_engine/logs $(HOLD_BUILD)/b0/reduce_engine/logs) \
	    $(hold_engine) slice_netlist=$(HOLD_BUILD)/b0/reduce_slice/final.v \
	    slice_spef=$(HOLD_BUILD)/signoff/reduce_slice_b0/parasitics/$(HOLD_CORNER).spef

# Links of each level at each corner, one session at a time
LINK_OUT = build/link_slack
link_session = LINK_CORNER=$(2) LINK_LIBS="$(3)" LINK_DB=$(HOLD_BUILD)/$(1)/15_final.odb \
  LINK_SDC=constraints/$(1).shift.sdc LINK_LAYERS=$(4) LINK_CLOCK_LAYERS=$(5) LINK_OUT=$(LINK_OUT)/$(1)_$(2).tsv \
  $(call run_layout,scripts/link_slack.tcl,$(LINK_OUT)/$(1)_$(2).log) || { tail -n 20 $(LINK_OUT)/$(1)_$(2).log; exit 1; }; \
  grep '^figure' $(LINK_OUT)/$(1)_$(2).log | sed 's/^/$(1) $(2): /'
link_slice_libs = $(HOLD_BUILD)/reduce_slice/reduce_slice_$(1).lib

.PHONY: link-slack-run

link-slack-run:
	@mkdir -p $(LINK_OUT)
	@$(call link_session,reduce_slice,fast,$(FAST_LIBS),M2-M6,M4-M6)
	@$(call link_session,reduce_slice,slow,$(SLOW_LIBS),M2-M6,M4-M6)
	@$(call link_session,reduce_engine,fast,$(FAST_LIBS) $(call link_slice_libs,fast),M2-M7,M4-M7)
	@$(call link_session,reduce_engine,slow,$(SLOW_LIBS) $(call link_slice_libs,slow),M2-M7,M4-M7)

endif
