# Unit bench of the reciprocal against release 1.0 under Verilator
VERILATOR ?= verilator
JOBS      ?= 2
ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/unit/recip
DUT       ?= $(ROOT)/rtl/upd_recip.sv

SOURCES := $(ROOT)/tests/unit/recip/tb_recip.sv \
           $(ROOT)/tests/unit/recip/upd_recip_1_0.sv \
           $(DUT)

BENCH := $(BUILD)/Vtb_recip

.PHONY: test bench clean

test: $(BENCH)
	$(BENCH)

bench: $(BENCH)

$(BENCH): $(SOURCES)
	mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-WIDTH --top-module tb_recip -j $(JOBS) -Mdir $(BUILD) $(SOURCES)

clean:
	rm -rf $(BUILD)
