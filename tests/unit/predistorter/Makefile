# Predistorter unit bench
PYTHON ?= python3
VERILATOR ?= verilator
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/unit/predistorter

.PHONY: test vectors

test:
	$(PYTHON) $(ROOT)/tests/unit/predistorter/run.py --verilator $(VERILATOR) --build $(BUILD)

vectors:
	$(PYTHON) $(ROOT)/tests/cases/predistorter/generate.py
