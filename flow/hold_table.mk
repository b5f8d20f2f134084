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

else

include flow/platform.mk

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

endif
