# Unit bench of axi_regs and core_csr under Verilator, at each MEM_TAPS
VERILATOR ?= verilator
PYTHON    ?= python3
JOBS      ?= 2
ROOT      := ../../..
BUILD     := obj_dir
TAPS      := 1 2 3
RTL_DIR   ?= $(ROOT)/rtl
SOURCES   := $(RTL_DIR)/axi_regs.sv $(RTL_DIR)/core_csr.sv tb_registers.sv
CASES     := $(ROOT)/tests/cases/registers
BINARIES  := $(foreach taps,$(TAPS),$(BUILD)/taps$(taps)/Vtb_registers)

# Splitting the bench's long initial block into several C++ functions loses a fork's state, so it stays whole
FLAGS     := --binary --timing -j $(JOBS) --x-initial unique --x-assign unique -Wno-fatal -Wno-INITIALDLY \
             -Wno-TIMESCALEMOD --output-split-cfuncs 0 --top-module tb_registers

.PHONY: all build vectors test flip clean

all: test

build: $(BINARIES)

$(BUILD)/taps%/Vtb_registers: $(SOURCES)
	mkdir -p $(BUILD)/taps$*
	$(VERILATOR) $(FLAGS) -GMEM_TAPS=$* --Mdir $(BUILD)/taps$* $(SOURCES)

vectors:
	$(PYTHON) gen_vectors.py

test: build
	$(PYTHON) run.py --build $(BUILD) --cases $(CASES)

# One changed expected value must fail every run
flip: build
	$(PYTHON) run.py --build $(BUILD) --cases $(CASES) --flip

clean:
	rm -rf $(BUILD)
