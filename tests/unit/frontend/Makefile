# Front-end unit benches under Verilator: make (all) or make test, make mapper, make rrc, make hb1 .. hb4, make chain
VERILATOR ?= verilator
PYTHON    ?= python3
JOBS      ?= 2
ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/unit/frontend
SEED      ?= 1
VFLAGS    := --binary --timing --timescale 1ns/1ps -j $(JOBS) --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style
RUNFLAGS  := +verilator+rand+reset+2 +verilator+seed+$(SEED)
CASES     := $(ROOT)/tests/cases/frontend
RTL       := $(ROOT)/rtl/symbol_mapper.sv $(ROOT)/rtl/rrc_interp.sv $(ROOT)/rtl/halfband_serial.sv
STUB      := icg_model.sv

BENCHES := mapper rrc hb1 hb2 hb3 hb4 chain

.PHONY: all test vectors $(BENCHES)
all: $(BENCHES)
test: $(BENCHES)

vectors:
	cd $(CASES) && $(PYTHON) generate.py

$(BUILD)/mapper/Vtb_mapper: tb_mapper.sv $(RTL)
	mkdir -p $(BUILD)/mapper && $(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/mapper --top-module tb_mapper $(ROOT)/rtl/symbol_mapper.sv tb_mapper.sv

$(BUILD)/chain/Vtb_chain: tb_chain.sv $(RTL) $(STUB)
	mkdir -p $(BUILD)/chain && $(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/chain --top-module tb_chain $(STUB) $(RTL) tb_chain.sv

$(BUILD)/filter%/Vtb_filter: tb_filter.sv $(RTL) $(STUB)
	mkdir -p $(BUILD)/filter$* && $(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/filter$* --top-module tb_filter -GSTAGE=$* $(STUB) \
	  $(ROOT)/rtl/rrc_interp.sv $(ROOT)/rtl/halfband_serial.sv tb_filter.sv

mapper: $(BUILD)/mapper/Vtb_mapper
	cd $(ROOT) && $< $(RUNFLAGS)

chain: $(BUILD)/chain/Vtb_chain
	cd $(ROOT) && $< $(RUNFLAGS)

rrc: $(BUILD)/filter0/Vtb_filter
	cd $(ROOT) && $< $(RUNFLAGS)

hb1 hb2 hb3 hb4: hb%: $(BUILD)/filter%/Vtb_filter
	cd $(ROOT) && $< $(RUNFLAGS)
