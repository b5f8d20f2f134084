# Hold correlation of the flow's estimates with sign-off's extraction

# Build folder whose routed levels are read, and the sign-off folder whose
# per-corner extractions and endpoint slacks they are compared with. Nothing
# is built: both must hold a routed release and its whole sign-off run.
CORR_BUILD ?= build
CORR_SIGNOFF ?= $(CORR_BUILD)/signoff
CORR_OUT = build/hold_correlation
CORR_LEVELS = reduce_slice reduce_engine
CORR_MODES = func shift
CORR_CORNERS = slow fast
corr_signoff_slow = SS
corr_signoff_fast = FF

ifndef CORR_LEVEL

.PHONY: hold-correlation

# Time each level in a session of its own make, because each reads its own settings
hold-correlation:
	@mkdir -p $(CORR_OUT)
	$(foreach level,$(CORR_LEVELS),$(MAKE) --no-print-directory -f flow/hold_correlation.mk CORR_LEVEL=$(level) \
	  CORR_BUILD=$(CORR_BUILD) CORR_SIGNOFF=$(CORR_SIGNOFF) corr-sessions &&) true
	python3 scripts/hold_correlation.py --out $(CORR_OUT)/hold_correlation.rst \
	  $(foreach level,$(CORR_LEVELS),--settings $(level) flow/$(level).mk) \
	  $(foreach level,$(CORR_LEVELS),$(foreach mode,$(CORR_MODES),$(foreach corner,$(CORR_CORNERS),\
	    --session $(CORR_OUT)/$(level)_$(mode)_$(corner).tsv \
	      $(CORR_SIGNOFF)/$(level)/timing/$(mode)/$(corr_signoff_$(corner))/sta.tsv)))

else

include flow/platform.mk
include tools/tools.mk
include flow/$(CORR_LEVEL).mk

# The top reads the slice's timing views from the same build folder
SLICE_BUILD = $(CORR_BUILD)/reduce_slice
EXTRA_LIBS ?=
EXTRA_FAST_LIBS ?=
export EXTRA_LIBS EXTRA_FAST_LIBS

CORR_DB = $(CORR_BUILD)/$(CORR_LEVEL)/15_final.odb
corr_sdc_func = $(FUNC_SDC)
corr_sdc_shift = $(SHIFT_SDC)
corr_libs_slow = $(SLOW_LIBS) $(EXTRA_LIBS)
corr_libs_fast = $(FAST_LIBS) $(EXTRA_FAST_LIBS)

# One session a mode and corner, one after another at the layout's thread count
.NOTPARALLEL:
.PHONY: corr-sessions

define corr_session
$(CORR_OUT)/$(CORR_LEVEL)_$(1)_$(2).tsv: scripts/hold_correlation.tcl flow/open.tcl $(CORR_DB) $(corr_sdc_$(1)) \
  $(CORR_SIGNOFF)/$(CORR_LEVEL)/parasitics/$(corr_signoff_$(2)).spef $(corr_libs_$(2))
	@mkdir -p $(CORR_OUT)
	@echo "hold correlation of $(TOP), mode $(1), corner $(2)"
	IN_DB=$(CORR_DB) STAGE=hold_correlation CORNERS=$(2) FLOW_SDC=$(corr_sdc_$(1)) CLOCK_TREE_BUILT=1 \
	  CLOCK_ROUTING_LAYERS=$(CLOCK_ROUTING_LAYERS) CORR_MODE=$(1) \
	  CORR_SPEF=$(CORR_SIGNOFF)/$(CORR_LEVEL)/parasitics/$(corr_signoff_$(2)).spef CORR_OUT=$$@ \
	  $$(call run_layout,scripts/hold_correlation.tcl,$(CORR_OUT)/$(CORR_LEVEL)_$(1)_$(2).log) \
	  || { tail -n 20 $(CORR_OUT)/$(CORR_LEVEL)_$(1)_$(2).log; exit 1; }
	@grep -E '^figure' $(CORR_OUT)/$(CORR_LEVEL)_$(1)_$(2).log
endef

$(foreach mode,$(CORR_MODES),$(foreach corner,$(CORR_CORNERS),$(eval $(call corr_session,$(mode),$(corner)))))

corr-sessions: $(foreach mode,$(CORR_MODES),$(foreach corner,$(CORR_CORNERS),$(CORR_OUT)/$(CORR_LEVEL)_$(mode)_$(corner).tsv))

endif
