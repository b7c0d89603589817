# Unit bench of axi_regs and core_csr under Verilator
VERILATOR ?= verilator
PYTHON    ?= python3
JOBS      ?= 2
ROOT      := ../../..
BUILD     := obj_dir
SOURCES   := $(ROOT)/rtl/axi_regs.sv $(ROOT)/rtl/core_csr.sv tb_registers.sv
FLAGS     := --binary --timing -j $(JOBS) --x-initial unique --x-assign unique -Wno-fatal -Wno-INITIALDLY -Wno-TIMESCALEMOD --output-split-cfuncs 0 --top-module tb_registers

.PHONY: all build vectors test flip clean

all: test

build: $(BUILD)/Vtb_registers

$(BUILD)/Vtb_registers: $(SOURCES)
	$(VERILATOR) $(FLAGS) --Mdir $(BUILD) $(SOURCES)

vectors:
	$(PYTHON) gen_vectors.py

test: build
	$(PYTHON) run.py --build $(BUILD)

# One changed expected value must fail every run
flip: build
	$(PYTHON) run.py --build $(BUILD) --flip

clean:
	rm -rf $(BUILD)
