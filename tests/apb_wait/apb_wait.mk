# APB wait bound test

include tools/tools.mk

APB_WAIT_BUILD = build/apb_wait
APB_WAIT_SEED ?= 1
APB_WAIT_B0_SOURCES = build/b0/src
APB_WAIT_RUN = python3 tests/apb_wait/run.py --simulate "$(SIMULATE)" --build $(APB_WAIT_BUILD) --seed $(APB_WAIT_SEED)

.PHONY: apb-wait-test

# Run revision A0, then B0 from the patched copy, and fail if either fails
apb-wait-test:
	mkdir -p $(APB_WAIT_BUILD)
	@a0=FAIL; b0=FAIL; \
	$(APB_WAIT_RUN) --revision A0 --sources . && a0=PASS; \
	$(MAKE) --no-print-directory -f Makefile b0-rtl \
	  && $(APB_WAIT_RUN) --revision B0 --sources $(APB_WAIT_B0_SOURCES) && b0=PASS; \
	echo "apb wait test: A0 $$a0, B0 $$b0"; \
	test $$a0 = PASS && test $$b0 = PASS
