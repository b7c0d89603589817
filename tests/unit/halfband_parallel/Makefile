# Unit bench of halfband_parallel under Verilator
VERILATOR ?= verilator
PYTHON    ?= python3
JOBS      ?= 2
ROOT      := ../../..
BUILD     := obj_dir
SOURCES   := $(ROOT)/rtl/halfband_parallel.sv tb_halfband_parallel.sv
FLAGS     := --binary --timing -j $(JOBS) --x-initial unique --x-assign unique -Wno-fatal --top-module tb_halfband_parallel

.PHONY: all build test flip clean

all: test

build: $(BUILD)/hb5/Vtb_halfband_parallel $(BUILD)/hb6/Vtb_halfband_parallel

$(BUILD)/hb5/Vtb_halfband_parallel: $(SOURCES)
	mkdir -p $(BUILD)/hb5
	$(VERILATOR) $(FLAGS) -GSTAGE=5 -GIN_PERIOD=4 --Mdir $(BUILD)/hb5 $(SOURCES)

$(BUILD)/hb6/Vtb_halfband_parallel: $(SOURCES)
	mkdir -p $(BUILD)/hb6
	$(VERILATOR) $(FLAGS) -GSTAGE=6 -GIN_PERIOD=2 --Mdir $(BUILD)/hb6 $(SOURCES)

test: build
	$(PYTHON) run.py --build $(BUILD)

# Every case with one expected word changed must fail
flip: build
	$(PYTHON) run.py --build $(BUILD) --flip

clean:
	rm -rf $(BUILD)
