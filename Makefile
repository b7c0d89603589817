# titmouse_dpd: synthesis, layout through global placement, checks and CI

include tools/tools.mk

TOP := titmouse_dpd
BUILD := build/flow
RESULTS := $(abspath $(BUILD)/results)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Sources, as design.json lists them
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SOURCES ?= $(RTL)
FUNC_SDC := constraints/func.sdc
FLOW_SDC := constraints/flow.sdc

# Libraries at the slow corner: LVT first, then SLVT and RVT, the SRAM model last
VT_FLAVOURS := LVT SLVT RVT
SLOW_LIBS := $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeram_256x128.lib
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/fakeram_256x128.lef

# Cells kept out of the netlist: the kit's weak cells, and every flop or latch without a scan twin. Flops
# are LVT, so the RVT and SLVT flops are left out of synthesis too.
NO_SCAN_TWIN := DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* $(NO_SCAN_TWIN) SDF* ICG* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* $(NO_SCAN_TWIN) ICG*

.PHONY: all synth outline freeze-outline place checks check-flow check-floorplan equiv equiv-synth equiv-place early \
  reports image ci clean-flow
all: place

# Synthesis
NETLIST := $(BUILD)/synth/$(TOP).v
synth: $(NETLIST)
$(NETLIST): $(SOURCES) $(FUNC_SDC) tools/synth.tcl
	mkdir -p $(dir $@)
	rm -rf $(dir $@)stages
	$(call synthesize,$@)
	python3 scripts/report_cells.py $@ --lef $(CELL_LEFS) | tee $(BUILD)/synth/cells.txt

# Outline, derived from the synthesized netlist until it is frozen in flow/outline.mk
OUTLINE := $(BUILD)/outline.mk
outline: $(OUTLINE)
$(OUTLINE): $(NETLIST) scripts/outline.py
	python3 scripts/outline.py $(NETLIST) --lef $(CELL_LEFS) -o $@

# At RTL freeze the derived outline is committed as flow/outline.mk, which the flow then takes instead.
freeze-outline: $(OUTLINE)
	cp $(OUTLINE) flow/outline.mk

# Floorplan and placement on OpenROAD-flow-scripts
FLOW_VARIABLES := DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(BUILD)/orfs) \
  RESULTS_DIR=$(RESULTS) LOG_DIR=$(abspath $(BUILD)/logs) REPORTS_DIR=$(abspath $(BUILD)/reports) \
  OBJECTS_DIR=$(abspath $(BUILD)/objects) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  $(ORFS_TOOL_VARIABLES)
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(FLOW_VARIABLES) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
FLOW_SCRIPTS := $(wildcard flow/*.tcl flow/*.mk) $(FLOW_SDC) $(FUNC_SDC)
PLACED := $(RESULTS)/3_place.odb

place: $(BUILD)/results/3_place.def
OUTLINE_IN_USE := $(if $(wildcard flow/outline.mk),flow/outline.mk,$(OUTLINE))
$(PLACED): $(NETLIST) $(OUTLINE_IN_USE) $(FLOW_SCRIPTS)
	rm -rf $(RESULTS) $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) place
$(BUILD)/results/3_place.def: $(PLACED) flow/write_views.tcl
	PLACED_DB=$(PLACED) VIEWS=$(RESULTS)/3_place $(PNR) flow/write_views.tcl > $(BUILD)/logs/write_views.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/write_views.log; false)

# Checks of the placed design
STAGE_ENV := PLACED_DB=$(PLACED) SLOW_LIBS="$(SLOW_LIBS)" FLOW_SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR)
checks: check-flow check-floorplan
check-flow: $(BUILD)/results/3_place.def flow/check_flow.tcl
	$(STAGE_ENV) $(PNR) flow/check_flow.tcl > $(BUILD)/logs/check_flow.log 2>&1; \
	  status=$$?; grep '^check_flow' $(BUILD)/logs/check_flow.log; exit $$status
check-floorplan: $(BUILD)/results/3_place.def scripts/check_floorplan.py
	python3 scripts/check_floorplan.py $(BUILD)/results/3_place.def --lef $(CELL_LEFS) \
	  --config flow/config.mk --outline $(OUTLINE_IN_USE)

# Equivalence of the synthesized and the placed netlist with the RTL
equiv: equiv-synth equiv-place
equiv-synth: $(NETLIST)
	$(call prove_equal,$(NETLIST),$(BUILD)/equiv/synth,$(BUILD)/synth/stages,0)
equiv-place: $(BUILD)/results/3_place.def
	$(call prove_equal,$(RESULTS)/3_place_functional.v,$(BUILD)/equiv/place,$(BUILD)/synth/stages,1)

# Early sign-off on the placed design
early: $(BUILD)/results/3_place.def
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(BUILD)/results/3_place.def --out $(BUILD)/early

# Reports and picture
reports: $(BUILD)/results/3_place.def
	python3 scripts/report_cells.py $(RESULTS)/3_place.v --lef $(CELL_LEFS) | tee $(BUILD)/reports/cells_placed.txt
	$(STAGE_ENV) $(PNR) flow/report_timing.tcl | tee $(BUILD)/reports/timing_placed.txt | grep '^report'
image: $(BUILD)/place.png
$(BUILD)/place.png: $(BUILD)/results/3_place.def scripts/place_image.tcl
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(BUILD)/results/3_place.def IMAGE=$@ \
	  LEFS="$(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS)" openroad -exit -no_init scripts/place_image.tcl

# CI: the bench, synthesis, the flow through global placement and its checks
ci:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_bench
	$(MAKE) synth place
	$(MAKE) checks equiv early

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/orfs \
	  $(BUILD)/equiv $(BUILD)/early $(OUTLINE)
