# Revision B0 sources

B0_DIR ?= build/b0
B0_SRC = $(B0_DIR)/src
B0_FOLDERS = rtl tb models designs tests/cases
B0_PATCHES := $(sort $(wildcard eco/*.patch))
B0_INPUTS := $(shell find $(B0_FOLDERS) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)

.PHONY: b0-rtl FORCE
FORCE:

b0-rtl: $(B0_DIR)/src.applied

# Hash the frozen sources and the patches by content
$(B0_DIR)/src.hash: FORCE
	@mkdir -p $(B0_DIR)
	@python3 scripts/stage_hash.py $@ --files $(B0_INPUTS) $(B0_PATCHES) --values "FOLDERS=$(B0_FOLDERS)"

# Copy the frozen sources and apply every patch. A hunk that needs fuzz, or
# that was applied already, fails the target, because B0 must be exactly
# A0 plus the patches.
$(B0_DIR)/src.applied: $(B0_DIR)/src.hash
	@rm -rf $(B0_SRC) $(B0_DIR)/designs $@
	@mkdir -p $(B0_SRC) $(B0_DIR)/designs
	@echo "b0: copying $(B0_FOLDERS) to $(B0_SRC)"
	@cp -R --parents $(B0_FOLDERS) $(B0_SRC)/
	@test -n "$(B0_PATCHES)" || { echo "b0: no patch in eco/"; exit 1; }
	@for patch in $(B0_PATCHES); do \
	  echo "b0: applying $$patch"; \
	  patch -d $(B0_SRC) -p1 -F0 --forward --batch --no-backup-if-mismatch < $$patch \
	    || { echo "b0: $$patch does not apply cleanly"; exit 1; }; \
	done

# Sign-off reads a design's paths from the repository root, so a second copy
# of each design file names the patched sources.
	@for design in $(B0_SRC)/designs/*.json; do \
	  sed -E 's#"((rtl|tb|models|tests/cases)(/[^"]*)?)"#"$(B0_SRC)/\1"#g' $$design > $(B0_DIR)/designs/$$(basename $$design); \
	done
	@echo "b0: design files for runs from the repository root in $(B0_DIR)/designs"
	@touch $@
