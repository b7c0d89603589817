# Four-state simulation in Poppy: no control output unknown after reset, on the RTL and the netlists

FOURSTATE_GOAL := $(.DEFAULT_GOAL)

SIM_TOOL ?= poppy
SIM_THREADS ?= 2
KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog
SRAM_CELL_MODEL ?= $(KIT_VERILOG)/fakeram_256x128.v
CELL_MODELS ?= build/cells/asap7_cells.v

FOURSTATE_BUILD ?= build/fourstate
FOURSTATE_RTL_FILES ?= tests/fourstate/rtl.f
FOURSTATE_NETLIST_FILES := tests/fourstate/netlist.f
FOURSTATE_NETLIST ?= build/flow/synth/titmouse_dpd.v
FOURSTATE_STITCHED ?= $(firstword $(wildcard $(addprefix build/flow/results/,6_final.v 5_route.v 4_cts.v 3_place.v)))
FOURSTATE_OPTIONS := --top fourstate_tb --seed 1 $(FOURSTATE_DEFINES) --timescale 1ps/1fs --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS)
FOURSTATE_NETLIST_OPTIONS := $(FOURSTATE_OPTIONS) -nospecify $(CELL_MODELS) $(SRAM_CELL_MODEL)

# Run, keep the log, and pass only on exit status 0 with the bench's PASS line
# $(1) log, $(2) the bench's prefix, $(3) the simulator's arguments
define run_bench
	mkdir -p $(dir $(1))
	$(SIM_TOOL) sim $(3) > $(1) 2>&1; status=$$?; \
	  grep -E '^(ERROR|FATAL)' $(1) | head -20; grep '^$(2)' $(1); \
	  test $$status -eq 0 && grep -q '^$(2): PASS' $(1) || { echo "$(2): failed, see $(1)"; false; }
endef

ifndef CELL_MODELS_RULE
CELL_MODELS_RULE := 1
$(CELL_MODELS): tests/scan/cell_models.py
	mkdir -p $(dir $@)
	python3 tests/scan/cell_models.py $(wildcard $(KIT_VERILOG)/stdcell/asap7sc7p5t_*.v) \
	  $(KIT_VERILOG)/stdcell/empty.v -o $@
endif

.PHONY: fourstate fourstate-rtl fourstate-synth fourstate-stitched
fourstate: fourstate-rtl fourstate-synth

fourstate-rtl: $(FOURSTATE_RTL_FILES) $(shell cat $(FOURSTATE_RTL_FILES))
	$(call run_bench,$(FOURSTATE_BUILD)/rtl.log,fourstate,-f $(FOURSTATE_RTL_FILES) $(FOURSTATE_OPTIONS))

fourstate-synth: $(FOURSTATE_NETLIST) $(CELL_MODELS) $(FOURSTATE_NETLIST_FILES)
	$(call run_bench,$(FOURSTATE_BUILD)/synth.log,fourstate,\
	  -f $(FOURSTATE_NETLIST_FILES) $(FOURSTATE_NETLIST) $(FOURSTATE_NETLIST_OPTIONS))

# The stitched netlist drives scan_out from the chains' last flops, which hold no reset
fourstate-stitched: $(CELL_MODELS) $(FOURSTATE_NETLIST_FILES)
	@test -n "$(FOURSTATE_STITCHED)" || { echo "fourstate: no stitched netlist in build/flow/results"; false; }
	$(call run_bench,$(FOURSTATE_BUILD)/stitched.log,fourstate,\
	  -f $(FOURSTATE_NETLIST_FILES) $(FOURSTATE_STITCHED) -G SCAN_OUT_TIED=0 $(FOURSTATE_NETLIST_OPTIONS))

.DEFAULT_GOAL := $(FOURSTATE_GOAL)
