# Scan shift simulation in Poppy through every chain of the stitched netlist

SCAN_GOAL := $(.DEFAULT_GOAL)

SIM_TOOL ?= poppy
SIM_THREADS ?= 2
KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog
SRAM_CELL_MODEL ?= $(KIT_VERILOG)/fakeram_256x128.v
CELL_MODELS ?= build/cells/asap7_cells.v

# The latest stitched netlist of the flow, or the one given on the command line
SCAN_NETLIST ?= $(firstword $(wildcard $(addprefix build/flow/results/,6_final.v 5_route.v 4_cts.v 3_place.v)))
SCAN_BUILD ?= build/scan
SCAN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY ?= $(foreach vt,LVT SLVT RVT,$(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_*.lib*)) \
  $(SCAN_LIB_DIR)/fakeram_256x128.lib
SCAN_TRACE_OPTIONS := --chains 16 --synchronizer 'u_rst_core.*' --synchronizer 'u_rst_axi.*' \
  --expect-clock 0-14=core_clk --expect-clock 15=axi_clk
SCAN_OPTIONS := --top scan_shift_tb --seed 1 $(SCAN_DEFINES) -nospecify +incdir+$(SCAN_BUILD) --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS)

ifndef CELL_MODELS_RULE
CELL_MODELS_RULE := 1
$(CELL_MODELS): tests/scan/cell_models.py
	mkdir -p $(dir $@)
	python3 tests/scan/cell_models.py $(wildcard $(KIT_VERILOG)/stdcell/asap7sc7p5t_*.v) \
	  $(KIT_VERILOG)/stdcell/empty.v -o $@
endif

# The trace runs every time, so that a netlist given on the command line is never paired with old chains
.PHONY: scan-chains scan-shift
scan-chains:
	@test -n "$(SCAN_NETLIST)" || { echo "scan_chains: no stitched netlist in build/flow/results"; false; }
	mkdir -p $(SCAN_BUILD)
	rm -f $(SCAN_BUILD)/chains.svh
	python3 tests/scan/scan_chains.py $(SCAN_NETLIST) --liberty $(SCAN_LIBERTY) $(SCAN_TRACE_OPTIONS) \
	  --svh $(SCAN_BUILD)/chains.svh \
	  > $(SCAN_BUILD)/chains.txt 2>&1; status=$$?; cat $(SCAN_BUILD)/chains.txt; exit $$status

scan-shift: scan-chains $(CELL_MODELS)
	$(SIM_TOOL) sim tests/scan/scan_shift_tb.sv $(CELL_MODELS) $(SRAM_CELL_MODEL) $(SCAN_NETLIST) $(SCAN_OPTIONS) \
	  > $(SCAN_BUILD)/shift.log 2>&1; status=$$?; \
	  grep -E '^(ERROR|FATAL)' $(SCAN_BUILD)/shift.log | head -20; grep '^scan_shift' $(SCAN_BUILD)/shift.log; \
	  test $$status -eq 0 && grep -q '^scan_shift: PASS' $(SCAN_BUILD)/shift.log \
	  || { echo "scan_shift: failed, see $(SCAN_BUILD)/shift.log"; false; }

.DEFAULT_GOAL := $(SCAN_GOAL)
