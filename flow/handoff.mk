# Hand-off views

# Flow targets that bring both revisions' two levels up to date
HANDOFF_FLOW ?= route-engine b0-engine

ifndef HANDOFF_SESSION

.PHONY: handoff

handoff: $(HANDOFF_FLOW)
	$(MAKE) --no-print-directory -f flow/handoff.mk HANDOFF_SESSION=1 handoff-files

else

include flow/platform.mk
include tools/tools.mk

H = build/handoff
A0_SLICE = build/reduce_slice
A0_ENGINE = build/reduce_engine
B0_SLICE = build/b0/reduce_slice
B0_ENGINE = build/b0/reduce_engine
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast typical

.PHONY: handoff-files

# Routed files and constraints of one level: $(1) hand-off folder, $(2) build folder, $(3) level
level_files = $(1)/$(3).gds:$(2)/final.gds $(1)/$(3).v:$(2)/final.v $(1)/$(3).spef:$(2)/final.spef \
  $(foreach mode,$(HANDOFF_MODES),$(1)/$(3).$(mode).sdc:constraints/$(3).$(mode).sdc)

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
$(ENGINE_VIEW_SDC): constraints/reduce_engine.func.sdc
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

# Manifest of every file with the commit it was made at
HANDOFF_FILES = $(sort $(foreach pair,$(COPIES),$(firstword $(subst :, ,$(pair)))) $(ENGINE_MODELS))

handoff-files: $(HANDOFF_FILES)
	@echo "handoff: writing $(H)/MANIFEST.txt"
	@{ \
	  echo "Hand-off views of the all-reduce engine"; \
	  echo "commit $$(git rev-parse HEAD)"; \
	  changed=$$(git status --porcelain --untracked-files=no | wc -l); \
	  if [ $$changed -eq 0 ]; then echo "tracked files: as committed"; \
	  else echo "tracked files: $$changed differ from the commit"; fi; \
	  echo "spef: one extraction per level serves every corner, because the platform has one rule set"; \
	  echo; \
	  echo "sha256  bytes  file"; \
	  for file in $(patsubst $(H)/%,%,$(HANDOFF_FILES)); do \
	    echo "$$(sha256sum $(H)/$$file | cut -d' ' -f1)  $$(stat -c %s $(H)/$$file)  $$file"; \
	  done; \
	} > $(H)/MANIFEST.txt.part
	@mv $(H)/MANIFEST.txt.part $(H)/MANIFEST.txt
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(H)"

endif
