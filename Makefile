# titmouse_dpd: synthesis, layout through global placement, checks and CI

include tools/tools.mk
include tools/fourstate.mk
include tools/scan.mk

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
FAST_LIBS := $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeram_256x128.lib
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/fakeram_256x128.lef

# Cells kept out of the netlist: the kit's weak cells, and every flop or latch without a scan twin. Flops
# are LVT, so the RVT and SLVT flops are left out of synthesis too.
NO_SCAN_TWIN := DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* $(NO_SCAN_TWIN) SDF* ICG* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* $(NO_SCAN_TWIN) ICG*

.PHONY: all synth outline freeze-outline place cts grt route final checks check-flow check-floorplan equiv equiv-synth equiv-place early \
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
LATER_STAGE_SCRIPTS := flow/cts_%.tcl flow/grt_%.tcl flow/route_%.tcl flow/final_%.tcl flow/write_handoff.tcl
FLOW_SCRIPTS := $(filter-out $(LATER_STAGE_SCRIPTS),$(wildcard flow/*.tcl flow/*.mk)) $(FLOW_SDC) $(FUNC_SDC)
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

# Clock tree, global and detailed routing, fill and the final layout with its GDS. Each stage starts again
# from the saved database of the one before whenever its own scripts change.
CTS_DB := $(RESULTS)/4_cts.odb
GRT_DB := $(RESULTS)/5_1_grt.odb
ROUTED_DB := $(RESULTS)/5_route.odb
FINAL_DEF := $(RESULTS)/6_final.def
FINAL_GDS := $(RESULTS)/6_final.gds

cts: $(CTS_DB)
$(CTS_DB): $(PLACED) flow/cts_pre.tcl flow/cts_post.tcl $(FLOW_SDC) $(FUNC_SDC)
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(FLOW) cts

grt: $(GRT_DB)
$(GRT_DB): $(CTS_DB)
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(FLOW) grt

route: $(ROUTED_DB)
$(ROUTED_DB): $(GRT_DB)
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route* $(RESULTS)/6_*
	$(FLOW) route

final: $(FINAL_GDS)
$(FINAL_DEF): $(ROUTED_DB) flow/final_pre.tcl
	rm -f $(RESULTS)/6_*
	$(FLOW) finish
$(FINAL_GDS): $(FINAL_DEF)
	test -s $@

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
EQUIV_FREED := tests/equiv/freed_bits.txt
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

# Figures and checks of the final layout: timing, clocks and the predistorter at each corner, global-route
# overflow, threshold flavours, utilization, the supply bumps and a picture
LAYOUT_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS)
FINAL_REPORTS := $(BUILD)/final_reports
LAYOUT_ENV := LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SPEF=$(RESULTS)/6_final.spef MODE_SDC=$(FUNC_SDC)
.PHONY: layout-checks layout-report-slow layout-report-fast route-overflow slvt-share utilization bumps
layout-checks: layout-report-slow layout-report-fast route-overflow slvt-share utilization
layout-report-slow layout-report-fast: layout-report-%: $(FINAL_GDS) scripts/layout_report.tcl
	mkdir -p $(FINAL_REPORTS)
	CORNER=$* LIBS="$(if $(filter slow,$*),$(SLOW_LIBS),$(FAST_LIBS))" $(LAYOUT_ENV) \
	  $(PNR) scripts/layout_report.tcl > $(FINAL_REPORTS)/layout_$*.txt 2>&1; \
	  status=$$?; grep '^layout_report' $(FINAL_REPORTS)/layout_$*.txt; exit $$status
route-overflow: $(GRT_DB) scripts/route_overflow.tcl
	mkdir -p $(FINAL_REPORTS)
	ROUTE_DB=$(GRT_DB) PLATFORM_DIR=$(PLATFORM_DIR) FASTROUTE_TCL=$(PLATFORM_DIR)/fastroute.tcl \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	  CONGESTION_REPORT=$(FINAL_REPORTS)/congestion.rpt \
	  $(PNR) scripts/route_overflow.tcl > $(FINAL_REPORTS)/route_overflow.txt 2>&1; \
	  status=$$?; grep '^route_overflow' $(FINAL_REPORTS)/route_overflow.txt; exit $$status
slvt-share: $(FINAL_GDS)
	mkdir -p $(FINAL_REPORTS)
	python3 scripts/report_cells.py $(RESULTS)/6_final.v --lef $(CELL_LEFS) --max-slvt 32 \
	  | tee $(FINAL_REPORTS)/cells_final.txt
utilization: $(FINAL_GDS) scripts/utilization.py
	python3 scripts/utilization.py $(FINAL_DEF) --lef $(CELL_LEFS) --outline $(OUTLINE_IN_USE) --start 46.0

# Hand-off views: the Liberty model and SDC of each corner, each in a session of its own so that no corner
# takes another's clock-to-output, with the LEF abstract and the netlist
HANDOFF := $(BUILD)/handoff
.PHONY: views
views: $(HANDOFF)/titmouse_dpd_slow.lib $(HANDOFF)/titmouse_dpd_fast.lib
$(HANDOFF)/titmouse_dpd_%.lib: $(FINAL_GDS) flow/write_handoff.tcl
	mkdir -p $(HANDOFF)
	CORNER=$* LIBS="$(if $(filter slow,$*),$(SLOW_LIBS),$(FAST_LIBS))" FINAL_DB=$(RESULTS)/6_final.odb \
	  MODE_SDC=$(FUNC_SDC) LAYOUT_SPEF=$(RESULTS)/6_final.spef VIEWS=$(HANDOFF) \
	  $(PNR) flow/write_handoff.tcl > $(HANDOFF)/write_$*.log 2>&1 || (tail -20 $(HANDOFF)/write_$*.log; false)
	cp $(FINAL_GDS) $(RESULTS)/6_final.spef $(HANDOFF)/

# The bump map is committed; make signoff writes it again from the final DEF.
bumps: $(FINAL_GDS) scripts/bumps.py
	python3 scripts/bumps.py $(FINAL_DEF) -o signoff/bumps.toml

doc/layout.png: $(FINAL_GDS) scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) IMAGE=$@ LEFS="$(LAYOUT_LEFS)" \
	  openroad -exit -no_init scripts/layout_image.tcl > $(BUILD)/logs/layout_image.log 2>&1

# Sign-off from a clean build: the flow to GDS, the sign-off command, then the project's own checks. Every step
# runs, and the target fails if any of them did.
.PHONY: signoff
signoff:
	$(MAKE) clean-flow
	$(MAKE) final
	$(MAKE) bumps views
	status=0; \
	signoff run signoff/$(TOP).toml -j $(THREADS) --out build/so_full > build/so_full.log 2>&1 || status=1; \
	tail -3 build/so_full.log; \
	$(MAKE) -k layout-checks || status=1; \
	$(MAKE) fourstate fourstate-stitched || status=1; \
	$(MAKE) scan-shift || status=1; \
	exit $$status

# CI: the bench, synthesis, the flow through global placement and its checks
ci:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench
	$(MAKE) synth place
	$(MAKE) checks equiv-place early

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/orfs \
	  $(BUILD)/equiv $(BUILD)/early $(FINAL_REPORTS) $(HANDOFF) $(OUTLINE)
