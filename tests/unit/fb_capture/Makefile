# Unit benches of fb_align, capture and the wrappers under Verilator
VERILATOR ?= verilator
PYTHON    ?= python3
JOBS      ?= 2
ROOT      := ../../..
BUILD     := obj_dir
FLAGS     := --binary --timing --timescale 1ns/1ps -j $(JOBS) --x-initial unique --x-assign unique -Wno-fatal

FB_SOURCES      := $(ROOT)/rtl/fb_align.sv tb_fb_align.sv
CAPTURE_SOURCES := $(ROOT)/rtl/capture.sv $(ROOT)/rtl/sram_256x128.sv $(ROOT)/rtl/icg.sv \
                   $(ROOT)/sim/fakeram_256x128.sv $(ROOT)/sim/ICGx1_ASAP7_75t_L.sv tb_capture.sv
WRAPPER_SOURCES := $(ROOT)/rtl/reset_sync.sv $(ROOT)/rtl/sram_256x128.sv $(ROOT)/rtl/icg.sv \
                   $(ROOT)/sim/fakeram_256x128.sv $(ROOT)/sim/ICGx1_ASAP7_75t_L.sv tb_wrappers.sv

.PHONY: all build test flip vectors clean

all: test

build: $(BUILD)/fb_align/Vtb_fb_align $(BUILD)/capture/Vtb_capture $(BUILD)/wrappers/Vtb_wrappers

$(BUILD)/fb_align/Vtb_fb_align: $(FB_SOURCES)
	mkdir -p $(BUILD)/fb_align
	$(VERILATOR) $(FLAGS) --top-module tb_fb_align --Mdir $(BUILD)/fb_align $(FB_SOURCES)

$(BUILD)/capture/Vtb_capture: $(CAPTURE_SOURCES)
	mkdir -p $(BUILD)/capture
	$(VERILATOR) $(FLAGS) --top-module tb_capture --Mdir $(BUILD)/capture $(CAPTURE_SOURCES)

$(BUILD)/wrappers/Vtb_wrappers: $(WRAPPER_SOURCES)
	mkdir -p $(BUILD)/wrappers
	$(VERILATOR) $(FLAGS) --top-module tb_wrappers --Mdir $(BUILD)/wrappers $(WRAPPER_SOURCES)

test: build
	$(PYTHON) run.py --build $(BUILD)

# Every case with one expected value changed must fail
flip: build
	$(PYTHON) run.py --build $(BUILD) --flip

vectors:
	$(PYTHON) $(ROOT)/tests/cases/fb_capture/gen_vectors.py

clean:
	rm -rf $(BUILD)
