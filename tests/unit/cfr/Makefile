# Unit bench of cfr under Verilator, with a behavioural clock gate
VERILATOR ?= verilator
PYTHON    ?= python3
JOBS      ?= 2
ROOT      := ../../..
BUILD     := obj_dir
SOURCES   := $(ROOT)/rtl/cfr.sv $(ROOT)/rtl/cfr_mult.sv $(ROOT)/rtl/cfr_rsqrt_table.sv icg.sv tb_cfr.sv
FLAGS     := --binary --timing -j $(JOBS) --x-initial unique --x-assign unique -Wno-fatal --top-module tb_cfr

.PHONY: all build test formats flip clean

all: test

build: $(BUILD)/Vtb_cfr

$(BUILD)/Vtb_cfr: $(SOURCES)
	mkdir -p $(BUILD)
	$(VERILATOR) $(FLAGS) --Mdir $(BUILD) $(SOURCES)

test: build formats
	$(PYTHON) run.py --build $(BUILD)

# Word widths and accuracy of the gain chain over every mantissa
formats:
	$(PYTHON) check_formats.py

# Every case with one expected word changed must fail
flip: build
	$(PYTHON) run.py --build $(BUILD) --flip

clean:
	rm -rf $(BUILD)
