# Unit bench of the update engine under Verilator
VERILATOR ?= verilator
PYTHON    ?= python3
JOBS      ?= 2
WORKERS   ?= 4
ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/unit/update_engine
RTL_DIR   ?= $(ROOT)/rtl
CASES     ?= $(ROOT)/tests/cases/update_engine
DETECTOR  ?= active
CONVERGE  ?= --workers $(WORKERS)

SOURCES := $(ROOT)/tests/unit/update_engine/update_engine_tb.sv \
           $(ROOT)/tests/unit/update_engine/icg.sv \
           $(RTL_DIR)/update_engine.sv \
           $(wildcard $(RTL_DIR)/upd_*.sv)

BENCHES := $(foreach m,1 2 3,$(BUILD)/m$(m)/Vupdate_engine_tb)

.PHONY: test benches cases converge clean

test: benches
	$(PYTHON) run.py --build $(BUILD) --cases $(CASES)
	$(PYTHON) converge.py $(CONVERGE) --detector $(DETECTOR)

converge:
	$(PYTHON) converge.py $(CONVERGE) --detector $(DETECTOR)

benches: $(BENCHES)

$(BUILD)/m%/Vupdate_engine_tb: $(SOURCES)
	mkdir -p $(BUILD)/m$*
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-WIDTH -GMEM_TAPS=$* --top-module update_engine_tb \
	  -j $(JOBS) -Mdir $(BUILD)/m$* $(SOURCES)

cases:
	$(PYTHON) make_cases.py --detector $(DETECTOR)

clean:
	rm -rf $(BUILD)
