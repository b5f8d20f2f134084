# Hand-off views

# Flow targets that bring both revisions' two levels up to date
HANDOFF_FLOW ?= route-engine b0-engine

ifndef HANDOFF_SESSION

.PHONY: handoff handoff-sdc-check

handoff: $(HANDOFF_FLOW)
	$(MAKE) --no-print-directory -f flow/handoff.mk HANDOFF_SESSION=1 handoff-files

# Time every level, mode and corner from the hand-off folder twice, with the
# level's own constraints and with the hand-off ones, and compare the slacks
handoff-sdc-check: $(HANDOFF_FLOW)
	$(MAKE) --no-print-directory -f flow/handoff.mk HANDOFF_SESSION=1 handoff-sdc-judge

else

include flow/platform.mk
include tools/tools.mk

# Build folder that the views are taken from, the hand-off folder, and the
# constraints that the levels were built with
HANDOFF_BUILD ?= build
H ?= build/handoff
HANDOFF_CONSTRAINTS ?= constraints
A0_SLICE = $(HANDOFF_BUILD)/reduce_slice
A0_ENGINE = $(HANDOFF_BUILD)/reduce_engine
B0_SLICE = $(HANDOFF_BUILD)/b0/reduce_slice
B0_ENGINE = $(HANDOFF_BUILD)/b0/reduce_engine
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast typical

# One session at a time, each at the layout's thread count
.NOTPARALLEL:
.PHONY: handoff-files handoff-sdc-judge FORCE
FORCE:

# Routed files of one level: $(1) hand-off folder, $(2) build folder, $(3) level
level_files = $(1)/$(3).gds:$(2)/final.gds $(1)/$(3).v:$(2)/final.v $(1)/$(3).spef:$(2)/final.spef

# Abstract and timing models that the flow wrote for a hardened level
model_files = $(1)/$(3).lef:$(2)/$(3).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(3)_$(corner).lib:$(2)/$(3)_$(corner).lib)

COPIES = $(call level_files,$(H)/A0/reduce_slice,$(A0_SLICE),reduce_slice) \
  $(call model_files,$(H)/A0/reduce_slice,$(A0_SLICE),reduce_slice) \
  $(call level_files,$(H)/A0/reduce_engine,$(A0_ENGINE),reduce_engine) \
  $(call level_files,$(H)/B0/reduce_slice,$(B0_SLICE),reduce_slice) \
  $(call model_files,$(H)/B0/reduce_slice,$(B0_SLICE),reduce_slice) \
  $(call level_files,$(H)/B0/reduce_engine,$(B0_ENGINE),reduce_engine)

define copy_rule
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach pair,$(COPIES),$(eval $(call copy_rule,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))

# Models of the top level of each revision, from its routed database and
# extraction and its own slice's models at each corner, one corner a
# session. The flow makes none for the top, because nothing above it in this
# repository reads them. Only the database is read, so the build folders are
# left as they are.
ENGINE_VIEW_SDC = $(H)/work/reduce_engine.views.sdc

# Drop the driving cells, as the slice's views do, so that the model does
# not count them into every arc
$(ENGINE_VIEW_SDC): $(HANDOFF_CONSTRAINTS)/reduce_engine.func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# $(1) revision, $(2) its top's build folder, $(3) its slice's build folder
define engine_models
$(1)_ENGINE_VIEWS = $(H)/$(1)/reduce_engine
$(1)_ENGINE_VIEW_INPUTS = flow/views.tcl $(2)/15_final.odb $(2)/final.spef $(ENGINE_VIEW_SDC)
$(1)_engine_libs_slow = $(SLOW_LIBS) $(3)/reduce_slice_slow.lib
$(1)_engine_libs_fast = $(FAST_LIBS) $(3)/reduce_slice_fast.lib
$(1)_engine_libs_typical = $(TYPICAL_LIBS) $(3)/reduce_slice_typical.lib

$(1)_engine_view = @mkdir -p $(H)/logs $$($(1)_ENGINE_VIEWS); \
  echo "handoff: timing model of $(1)'s reduce_engine at the $$(1) corner"; \
  IN_DB=$(2)/15_final.odb VIEW_SPEF=$(2)/final.spef VIEW_SDC=$(ENGINE_VIEW_SDC) \
  VIEW_LIBS="$$($(1)_engine_libs_$$(1))" VIEW_CORNER=$$(1) VIEW_LIB=$$($(1)_ENGINE_VIEWS)/reduce_engine_$$(1).lib \
  VIEW_LEF=$$(2) TOP=reduce_engine $$(call run_layout,flow/views.tcl,$(H)/logs/$(1)_reduce_engine_views_$$(1).log) \
  || { tail -n 20 $(H)/logs/$(1)_reduce_engine_views_$$(1).log; exit 1; }

$$($(1)_ENGINE_VIEWS)/reduce_engine.lef: $$($(1)_ENGINE_VIEW_INPUTS) $(3)/reduce_slice_slow.lib
	@mkdir -p $$(@D)
	$$(call $(1)_engine_view,slow,$$@)

$$($(1)_ENGINE_VIEWS)/reduce_engine_slow.lib: $$($(1)_ENGINE_VIEWS)/reduce_engine.lef
	@test -s $$@ || { echo "the slow view wrote no $$@"; exit 1; }

$$($(1)_ENGINE_VIEWS)/reduce_engine_%.lib: $$($(1)_ENGINE_VIEW_INPUTS) $(3)/reduce_slice_%.lib
	$$(call $(1)_engine_view,$$*,)

$(1)_ENGINE_MODELS = $$($(1)_ENGINE_VIEWS)/reduce_engine.lef \
  $$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_ENGINE_VIEWS)/reduce_engine_$$(corner).lib)
endef

$(eval $(call engine_models,A0,$(A0_ENGINE),$(A0_SLICE)))
$(eval $(call engine_models,B0,$(B0_ENGINE),$(B0_SLICE)))
ENGINE_MODELS = $(A0_ENGINE_MODELS) $(B0_ENGINE_MODELS)

# Constraints with every reference resolved, one file a mode and timing
# corner. Each is written in a session of the open timer that reads the
# routed netlist and extraction at that corner alone, as sign-off times it,
# and then the level's own constraints behind the built tree. A session of
# both corners picks another reference register, and on release 1.2's slice
# it timed the fast corner's setup 6 ps and hold 1.2 ps away from a session
# of that corner alone.
HANDOFF_SDC_CORNERS = slow fast
HANDOFF_THREADS = $(PNR_THREADS)
SIGNOFF_HELPER = /opt/signoff/sdc.tcl
handoff_libs_slow = $(SLOW_LIBS)
handoff_libs_fast = $(FAST_LIBS)
hash = python3 scripts/stage_hash.py
run_sta = timeout -k 30 $(LAYOUT_WALL_LIMIT) sta -no_splash -no_init -threads $(HANDOFF_THREADS) -exit $(1) > $(2) 2>&1

# $(1) revision, $(2) level, $(3) mode, $(4) corner, $(5) build folder, $(6) the slice's timing model, for the top
define level_sdc
$(H)/work/$(1)_$(2)_$(3)_$(4).sdc.hash: $(5)/final.v $(5)/final.spef $(HANDOFF_CONSTRAINTS)/$(2).$(3).sdc $(6) FORCE
	@mkdir -p $$(@D)
	@$(hash) $$@ --files flow/handoff_sdc.tcl $(5)/final.v $(5)/final.spef $(HANDOFF_CONSTRAINTS)/$(2).$(3).sdc \
	  $(SIGNOFF_HELPER) $(handoff_libs_$(4)) $(6) --values "THREADS=$(HANDOFF_THREADS)"

$(H)/$(1)/$(2)/$(2).$(3).$(4).sdc: $(H)/work/$(1)_$(2)_$(3)_$(4).sdc.hash
	@mkdir -p $$(@D) $(H)/logs
	@echo "handoff: constraints of $(1)'s $(2), mode $(3), corner $(4)"
	@TOP=$(2) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) HANDOFF_LIBS="$(handoff_libs_$(4)) $(6)" \
	  HANDOFF_NETLIST=$(5)/final.v HANDOFF_SPEF=$(5)/final.spef HANDOFF_DESIGN_SDC=$(HANDOFF_CONSTRAINTS)/$(2).$(3).sdc \
	  HANDOFF_SDC=$$@ $$(call run_sta,flow/handoff_sdc.tcl,$(H)/logs/$(1)_$(2)_$(3)_$(4)_sdc.log) \
	  || { tail -n 20 $(H)/logs/$(1)_$(2)_$(3)_$(4)_sdc.log; exit 1; }
	@grep -E '^(figure|reference)' $(H)/logs/$(1)_$(2)_$(3)_$(4)_sdc.log
endef

# $(1) revision, $(2) level, $(3) build folder, $(4) the slice's build folder, for the top
level_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(eval $(call level_sdc,$(1),$(2),$(mode),$(corner),$(3),$(if $(4),$(4)/reduce_slice_$(corner).lib)))\
  $(H)/$(1)/$(2)/$(2).$(mode).$(corner).sdc))

HANDOFF_SDCS := $(call level_sdcs,A0,reduce_slice,$(A0_SLICE),) \
  $(call level_sdcs,A0,reduce_engine,$(A0_ENGINE),$(A0_SLICE)) \
  $(call level_sdcs,B0,reduce_slice,$(B0_SLICE),) \
  $(call level_sdcs,B0,reduce_engine,$(B0_ENGINE),$(B0_SLICE))

# Manifest of every file with the commit it was made at
HANDOFF_FILES = $(sort $(foreach pair,$(COPIES),$(firstword $(subst :, ,$(pair)))) $(ENGINE_MODELS) $(HANDOFF_SDCS))

handoff-files: $(HANDOFF_FILES)
	@echo "handoff: writing $(H)/MANIFEST.txt"
	@{ \
	  echo "Hand-off views of the all-reduce engine"; \
	  echo "commit $$(git rev-parse HEAD)"; \
	  changed=$$(git status --porcelain --untracked-files=no | wc -l); \
	  if [ $$changed -eq 0 ]; then echo "tracked files: as committed"; \
	  else echo "tracked files: $$changed differ from the commit"; fi; \
	  echo "spef: one extraction per level serves every corner, because the platform has one rule set"; \
	  echo "sdc: one file a mode and corner, with every port delay's reference register resolved"; \
	  echo; \
	  echo "sha256  bytes  file"; \
	  for file in $(patsubst $(H)/%,%,$(HANDOFF_FILES)); do \
	    echo "$$(sha256sum $(H)/$$file | cut -d' ' -f1)  $$(stat -c %s $(H)/$$file)  $$file"; \
	  done; \
	} > $(H)/MANIFEST.txt.part
	@mv $(H)/MANIFEST.txt.part $(H)/MANIFEST.txt
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(H)"

# Timing from the hand-off folder alone, each level, mode and corner in a
# session with the level's own constraints and in one with the hand-off file
HANDOFF_CHECK = $(H)/check

# $(1) revision, $(2) level, $(3) mode, $(4) corner, $(5) design or handoff,
# $(6) constraints, $(7) files that they source, $(8) the slice's timing model, for the top
define timing_session
$(HANDOFF_CHECK)/$(1)_$(2)_$(3)_$(4)_$(5).hash: $(H)/$(1)/$(2)/$(2).v $(H)/$(1)/$(2)/$(2).spef $(6) $(8) FORCE
	@mkdir -p $$(@D)
	@$(hash) $$@ --files scripts/handoff_timing.tcl $(H)/$(1)/$(2)/$(2).v $(H)/$(1)/$(2)/$(2).spef $(6) $(7) \
	  $(handoff_libs_$(4)) $(8) --values "THREADS=$(HANDOFF_THREADS)"

$(HANDOFF_CHECK)/$(1)_$(2)_$(3)_$(4)_$(5).log: $(HANDOFF_CHECK)/$(1)_$(2)_$(3)_$(4)_$(5).hash
	@echo "handoff: timing of $(1)'s $(2), mode $(3), corner $(4), $(5) constraints"
	@TOP=$(2) TIMING_MODE=$(3) TIMING_CORNER=$(4) TIMING_CONSTRAINTS=$(5) TIMING_SDC=$(6) \
	  TIMING_LIBS="$(handoff_libs_$(4)) $(8)" TIMING_NETLIST=$(H)/$(1)/$(2)/$(2).v TIMING_SPEF=$(H)/$(1)/$(2)/$(2).spef \
	  $$(call run_sta,scripts/handoff_timing.tcl,$$@.part) || { tail -n 20 $$@.part; exit 1; }
	@mv $$@.part $$@
	@grep -E '^figure' $$@
endef

# $(1) revision, $(2) level, $(3) whether it is the top
level_checks = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(eval $(call timing_session,$(1),$(2),$(mode),$(corner),design,$(HANDOFF_CONSTRAINTS)/$(2).$(mode).sdc,\
    $(SIGNOFF_HELPER),$(if $(3),$(H)/$(1)/reduce_slice/reduce_slice_$(corner).lib)))\
  $(eval $(call timing_session,$(1),$(2),$(mode),$(corner),handoff,$(H)/$(1)/$(2)/$(2).$(mode).$(corner).sdc,,\
    $(if $(3),$(H)/$(1)/reduce_slice/reduce_slice_$(corner).lib)))\
  --pair $(1)_$(2)_$(mode)_$(corner) $(HANDOFF_CHECK)/$(1)_$(2)_$(mode)_$(corner)_design.log \
    $(HANDOFF_CHECK)/$(1)_$(2)_$(mode)_$(corner)_handoff.log))

HANDOFF_PAIRS := $(call level_checks,A0,reduce_slice,) $(call level_checks,A0,reduce_engine,top) \
  $(call level_checks,B0,reduce_slice,) $(call level_checks,B0,reduce_engine,top)

# Judge every pair, whose slacks must agree within 1 ps
handoff-sdc-judge: $(filter %.log,$(HANDOFF_PAIRS))
	@python3 scripts/check_handoff_timing.py --tolerance 1 $(HANDOFF_PAIRS) > $(HANDOFF_CHECK)/judge.log 2>&1; \
	  status=$$?; cat $(HANDOFF_CHECK)/judge.log; exit $$status

endif
