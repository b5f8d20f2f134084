# Hand-off views

# Flow targets that bring A0's two levels and B0's slice up to date
HANDOFF_FLOW ?= route-engine b0-slice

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
  $(call model_files,$(H)/B0/reduce_slice,$(B0_SLICE),reduce_slice)

define copy_rule
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach pair,$(COPIES),$(eval $(call copy_rule,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))

# Models of the top level, from its routed database and extraction and the
# slice's models at each corner. The flow makes none for the top, because
# nothing above it in this repository reads them. Only the database is read,
# so build/reduce_engine is left as it is.
ENGINE_VIEWS = $(H)/A0/reduce_engine
ENGINE_VIEW_SDC = $(H)/work/reduce_engine.views.sdc
ENGINE_VIEW_INPUTS = flow/views.tcl $(A0_ENGINE)/15_final.odb $(A0_ENGINE)/final.spef $(ENGINE_VIEW_SDC)
engine_libs_slow = $(SLOW_LIBS) $(A0_SLICE)/reduce_slice_slow.lib
engine_libs_fast = $(FAST_LIBS) $(A0_SLICE)/reduce_slice_fast.lib
engine_libs_typical = $(TYPICAL_LIBS) $(A0_SLICE)/reduce_slice_typical.lib

engine_view = @mkdir -p $(H)/logs $(ENGINE_VIEWS); echo "handoff: timing model of reduce_engine at the $(1) corner"; \
  IN_DB=$(A0_ENGINE)/15_final.odb VIEW_SPEF=$(A0_ENGINE)/final.spef VIEW_SDC=$(ENGINE_VIEW_SDC) \
  VIEW_LIBS="$(engine_libs_$(1))" VIEW_CORNER=$(1) VIEW_LIB=$(ENGINE_VIEWS)/reduce_engine_$(1).lib VIEW_LEF=$(2) \
  TOP=reduce_engine $(call run_layout,flow/views.tcl,$(H)/logs/reduce_engine_views_$(1).log) \
  || { tail -n 20 $(H)/logs/reduce_engine_views_$(1).log; exit 1; }

# Drop the driving cells, as the slice's views do, so that the model does
# not count them into every arc
$(ENGINE_VIEW_SDC): constraints/reduce_engine.func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(ENGINE_VIEWS)/reduce_engine.lef: $(ENGINE_VIEW_INPUTS) $(A0_SLICE)/reduce_slice_slow.lib
	@mkdir -p $(@D)
	$(call engine_view,slow,$@)

$(ENGINE_VIEWS)/reduce_engine_slow.lib: $(ENGINE_VIEWS)/reduce_engine.lef
	@test -s $@ || { echo "the slow view wrote no $@"; exit 1; }

$(ENGINE_VIEWS)/reduce_engine_%.lib: $(ENGINE_VIEW_INPUTS) $(A0_SLICE)/reduce_slice_%.lib
	$(call engine_view,$*,)

ENGINE_MODELS = $(ENGINE_VIEWS)/reduce_engine.lef $(foreach corner,$(HANDOFF_CORNERS),$(ENGINE_VIEWS)/reduce_engine_$(corner).lib)

# Manifest of every file with the commit it was made at
HANDOFF_FILES = $(sort $(foreach pair,$(COPIES),$(firstword $(subst :, ,$(pair)))) $(ENGINE_MODELS))
B0_ENGINE_NOTE = B0/reduce_engine is not built: revision B0 of the top level does not exist yet

handoff-files: $(HANDOFF_FILES)
	@echo "handoff: $(B0_ENGINE_NOTE)"
	@echo "handoff: writing $(H)/MANIFEST.txt"
	@{ \
	  echo "Hand-off views of the all-reduce engine"; \
	  echo "commit $$(git rev-parse HEAD)"; \
	  changed=$$(git status --porcelain --untracked-files=no | wc -l); \
	  if [ $$changed -eq 0 ]; then echo "tracked files: as committed"; \
	  else echo "tracked files: $$changed differ from the commit"; fi; \
	  echo "spef: one extraction per level serves every corner, because the platform has one rule set"; \
	  echo "missing: $(B0_ENGINE_NOTE)"; \
	  echo; \
	  echo "sha256  bytes  file"; \
	  for file in $(patsubst $(H)/%,%,$(HANDOFF_FILES)); do \
	    echo "$$(sha256sum $(H)/$$file | cut -d' ' -f1)  $$(stat -c %s $(H)/$$file)  $$file"; \
	  done; \
	} > $(H)/MANIFEST.txt.part
	@mv $(H)/MANIFEST.txt.part $(H)/MANIFEST.txt
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(H)"

endif
