# Flat timing of the engine with its slices as netlists

# Flow target that routes both levels for the sessions
FLAT_FLOW ?= route-engine

ifndef FLAT_SESSION

.PHONY: flat-timing flat-timing-b0

# The flat sessions read the top's constraints as they are handed off, with
# each port delay's reference register resolved on the routed top alone at
# each corner. Read in the flat netlist itself, the constraints' mean clock
# arrival would count the slices' registers too, whose arrivals at FF lie up
# to 27 ps before the top's, and the top's ports would count from another
# register than in the top's own sign-off and at chip integration.
FLAT_HANDOFF_SDCS = $(foreach mode,func shift,$(foreach corner,slow fast,$(1)/reduce_engine.$(mode).$(corner).sdc))

flat-timing: $(FLAT_FLOW)
	$(MAKE) --no-print-directory -f flow/handoff.mk HANDOFF_SESSION=1 \
	  $(call FLAT_HANDOFF_SDCS,build/handoff/A0/reduce_engine)
	$(MAKE) --no-print-directory -f flow/flat_timing.mk FLAT_SESSION=1 flat-judge

# Revision B0: its top and slice netlists, each with its extraction
flat-timing-b0: b0-engine
	$(MAKE) --no-print-directory -f flow/handoff.mk HANDOFF_SESSION=1 \
	  $(call FLAT_HANDOFF_SDCS,build/handoff/B0/reduce_engine)
	$(MAKE) --no-print-directory -f flow/flat_timing.mk FLAT_SESSION=1 FLAT_BUILD=build/b0 F=build/flat_b0 \
	  SLICE_BUILD=build/b0/reduce_slice FLAT_REVISION=B0 flat-judge

else

include flow/platform.mk
include tools/tools.mk
include flow/reduce_engine.mk

FLAT_BUILD = build
F = build/flat
FLAT_SLICE = reduce_slice
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
flat_libs_slow = $(SLOW_LIBS)
flat_libs_fast = $(FAST_LIBS)
flat_sdc_func = $(FUNC_SDC)
flat_sdc_shift = $(SHIFT_SDC)
FLAT_REVISION = A0
flat_session_sdc = build/handoff/$(FLAT_REVISION)/reduce_engine/reduce_engine.$(1).$(2).sdc
FLAT_RAM_MASTERS = $(basename $(notdir $(MACRO_LIBS)))
FLAT_TOP_NETLIST = $(FLAT_BUILD)/$(TOP)/final.v
FLAT_TOP_SPEF = $(FLAT_BUILD)/$(TOP)/final.spef
FLAT_TOP_LOG = $(FLAT_BUILD)/$(TOP)/logs/routed_func.log
FLAT_SLICE_NETLIST = $(SLICE_BUILD)/final.v
FLAT_SLICE_SPEF = $(SLICE_BUILD)/final.spef
export FLAT_SLICE FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF

hash = python3 scripts/stage_hash.py

# One session a mode and corner, one after another at the layout's thread count
.NOTPARALLEL:
.PHONY: flat-judge FORCE
FORCE:

define flat_session
$(F)/$(1)_$(2).hash: FORCE
	@mkdir -p $(F)
	@$(hash) $$@ --files scripts/flat_timing.tcl scripts/clock_report.tcl $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) \
	  $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(call flat_session_sdc,$(1),$(2)) $(flat_libs_$(2)) \
	  --values "THREADS=$(PNR_THREADS)" "SLICE=$(FLAT_SLICE)" "RAM_MASTERS=$(FLAT_RAM_MASTERS)"

$(F)/$(1)_$(2).log: $(F)/$(1)_$(2).hash
	@echo "flat timing of $(TOP), mode $(1), corner $(2)"
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(F) FLAT_LIBS="$(flat_libs_$(2))" FLAT_SDC=$(call flat_session_sdc,$(1),$(2)) \
	  CORNERS=$(2) RAM_MASTERS="$(FLAT_RAM_MASTERS)" \
	  $$(call run_layout,scripts/flat_timing.tcl,$$@.part) || { tail -n 20 $$@.part; exit 1; }
	@mv $$@.part $$@
	@grep -E '^figure' $$@
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

FLAT_LOGS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(F)/$(mode)_$(corner).log))

# Arrivals at every slice input against its copy's mean clock arrival, one
# corner a session, for the check of the slice's minimum input delays
define budget_session
$(F)/budgets_$(1).hash: FORCE
	@mkdir -p $(F)
	@$(hash) $$@ --files scripts/port_budgets.tcl $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) \
	  $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(flat_sdc_func) $(flat_libs_$(1)) \
	  --values "THREADS=$(PNR_THREADS)" "SLICE=$(FLAT_SLICE)"

$(F)/budgets_$(1).tsv: $(F)/budgets_$(1).hash
	@echo "slice input arrivals of $(TOP), corner $(1)"
	FLAT_CORNER=$(1) FLAT_LIBS="$(flat_libs_$(1))" FLAT_SDC=$(flat_sdc_func) BUDGET_OUT=$$@ CORNERS=$(1) \
	  $$(call run_layout,scripts/port_budgets.tcl,$(F)/budgets_$(1).log) || { tail -n 20 $(F)/budgets_$(1).log; exit 1; }
	@test -s $$@ || { echo "no arrivals in $$@"; exit 1; }
endef

$(foreach corner,$(FLAT_CORNERS),$(eval $(call budget_session,$(corner))))

BUDGET_FILES = $(foreach corner,$(FLAT_CORNERS),$(F)/budgets_$(corner).tsv)
SLICE_MODE_SDCS = constraints/reduce_slice.func.sdc constraints/reduce_slice.shift.sdc

# Requirements at every slice output at SS, for the check of the slice's
# maximum output delays and loads
$(F)/outputs_slow.hash: FORCE
	@mkdir -p $(F)
	@$(hash) $@ --files scripts/output_budgets.tcl $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) \
	  $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(flat_sdc_func) $(flat_libs_slow) \
	  --values "THREADS=$(PNR_THREADS)" "SLICE=$(FLAT_SLICE)"

$(F)/outputs_slow.tsv: $(F)/outputs_slow.hash
	@echo "slice output requirements of $(TOP), corner slow"
	FLAT_CORNER=slow FLAT_LIBS="$(flat_libs_slow)" FLAT_SDC=$(flat_sdc_func) BUDGET_OUT=$@ CORNERS=slow \
	  $(call run_layout,scripts/output_budgets.tcl,$(F)/outputs_slow.log) || { tail -n 20 $(F)/outputs_slow.log; exit 1; }
	@test -s $@ || { echo "no requirements in $@"; exit 1; }

# Judge every session against the pending list, beside the top's own final
# figures, every slice input against the minimum input delays of the slice's
# constraints in both modes, and every slice output against the maximum
# output delays and loads of its functional constraints
flat-judge: $(FLAT_LOGS) $(BUDGET_FILES) $(F)/outputs_slow.tsv
	python3 scripts/flat_timing.py --pending signoff/pending --top-log $(FLAT_TOP_LOG) \
	  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),--session $(mode) $(corner) $(F)/$(mode)_$(corner).log))
	$(foreach sdc,$(SLICE_MODE_SDCS),python3 scripts/port_budgets.py check --sdc $(sdc) $(BUDGET_FILES) --corners $(FLAT_CORNERS) &&) true
	python3 scripts/output_budgets.py derive --margin 20 --flat-sdc $(flat_sdc_func) $(F)/outputs_slow.tsv
	python3 scripts/output_budgets.py check --sdc constraints/reduce_slice.func.sdc --flat-sdc $(flat_sdc_func) \
	  $(F)/outputs_slow.tsv

endif
