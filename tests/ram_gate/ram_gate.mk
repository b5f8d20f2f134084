# RAM clock gate test

include tools/tools.mk

RAM_GATE_BUILD = build/ram_gate
RAM_GATE_SEED ?= 1

.PHONY: ram-gate-test

ram-gate-test:
	mkdir -p $(RAM_GATE_BUILD)
	python3 tests/ram_gate/run.py --simulate "$(SIMULATE)" --build $(RAM_GATE_BUILD) --seed $(RAM_GATE_SEED)
