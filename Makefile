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

# Sources, as design.json lists them: the frozen RTL of release 1.3 with release 1.3.1's change and release 1.7's
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SOURCES ?= $(RTL)
SRC := build/src
FROZEN_RTL := $(patsubst $(SRC)/%,%,$(RTL))
RELEASE_PATCHES := eco/rtl.patch release/rtl.patch
CONSTRAINTS := constraints
FUNC_SDC := $(CONSTRAINTS)/func.sdc
FLOW_SDC := $(CONSTRAINTS)/flow.sdc
FLOW_CONFIG := flow/config.mk
FROZEN_OUTLINE := flow/outline.mk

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
TYPICAL_LIBS := $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeram_256x128.lib
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/fakeram_256x128.lef

# Cells kept out of the netlist: the kit's weak cells, and every flop or latch without a scan twin. Flops
# are LVT, so the RVT and SLVT flops are left out of synthesis too.
NO_SCAN_TWIN := DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* $(NO_SCAN_TWIN) SDF* ICG* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* $(NO_SCAN_TWIN) ICG*

.PHONY: all src synth outline freeze-outline place cts grt route final checks check-flow check-floorplan check-spares \
  check-spares-doctored equiv equiv-synth equiv-place early reports image ci clean-flow
all: place

# Patched copy of the frozen RTL. The copy is made aside and only files whose content changed replace those in the
# folder, so that a change to one patch redoes only what reads the files that it changes.
src: $(SRC)/patched
$(SRC)/patched: $(FROZEN_RTL) $(RELEASE_PATCHES)
	rm -rf build/src_new
	mkdir -p build/src_new $(SRC)
	cp -r rtl build/src_new/
	for patch in $(RELEASE_PATCHES); do patch -s -p1 -d build/src_new --no-backup-if-mismatch < $$patch || exit 1; done
	rsync -rc --delete --exclude patched build/src_new/ $(SRC)/
	rm -rf build/src_new
	touch $@
$(RTL): $(SRC)/patched ;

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
$(OUTLINE): $(NETLIST) scripts/outline.py flow/spare_kit.txt
	python3 scripts/outline.py $(NETLIST) --lef $(CELL_LEFS) --spares flow/spare_kit.txt -o $@

# At RTL freeze the derived outline is committed as flow/outline.mk, which the flow then takes instead.
freeze-outline: $(OUTLINE)
	cp $(OUTLINE) $(FROZEN_OUTLINE)

# Floorplan and placement on OpenROAD-flow-scripts
FLOW_VARIABLES := DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(abspath $(BUILD)/orfs) \
  RESULTS_DIR=$(RESULTS) LOG_DIR=$(abspath $(BUILD)/logs) REPORTS_DIR=$(abspath $(BUILD)/reports) \
  OBJECTS_DIR=$(abspath $(BUILD)/objects) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  $(ORFS_TOOL_VARIABLES)
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(FLOW_VARIABLES) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
LATER_STAGE_SCRIPTS := flow/cts_%.tcl flow/grt_%.tcl flow/route_%.tcl flow/final_%.tcl flow/write_handoff.tcl
FLOW_SCRIPTS := $(filter-out $(LATER_STAGE_SCRIPTS),$(wildcard flow/*.tcl)) $(FLOW_CONFIG) $(wildcard flow/config.mk $(FROZEN_OUTLINE)) \
  flow/spare_kit.txt $(FLOW_SDC) $(FUNC_SDC)
PLACED := $(RESULTS)/3_place.odb

place: $(BUILD)/results/3_place.def
OUTLINE_IN_USE := $(if $(wildcard $(FROZEN_OUTLINE)),$(FROZEN_OUTLINE),$(OUTLINE))
$(PLACED): $(NETLIST) $(OUTLINE_IN_USE) $(FLOW_SCRIPTS)
	rm -rf $(RESULTS) $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) place
$(RESULTS)/spares.tsv: $(PLACED)
	test -s $@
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
$(GRT_DB): $(CTS_DB) $(wildcard flow/grt_*.tcl)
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
checks: check-flow check-floorplan check-spares check-spares-doctored
check-flow: $(BUILD)/results/3_place.def flow/check_flow.tcl
	$(STAGE_ENV) $(PNR) flow/check_flow.tcl > $(BUILD)/logs/check_flow.log 2>&1; \
	  status=$$?; grep '^check_flow' $(BUILD)/logs/check_flow.log; exit $$status
check-floorplan: $(BUILD)/results/3_place.def scripts/check_floorplan.py
	python3 scripts/check_floorplan.py $(BUILD)/results/3_place.def --lef $(CELL_LEFS) \
	  --config $(FLOW_CONFIG) --outline $(OUTLINE_IN_USE)

# Spare cells: every one of the placement's list where it was put, its inputs on its cluster's tie cell and its
# outputs open. The doctored copy moves one spare by a site and puts another's input on scan_en, and the
# check must fail on it and name both.
SPARE_KIT := flow/spare_kit.txt
SPARES_CHECK := $(BUILD)/spares_check
check-spares: $(BUILD)/results/3_place.def $(RESULTS)/spares.tsv scripts/check_spares.py $(SPARE_KIT)
	python3 scripts/check_spares.py $(BUILD)/results/3_place.def --lef $(CELL_LEFS) --spares $(RESULTS)/spares.tsv \
	  --kit $(SPARE_KIT)
check-spares-doctored: $(BUILD)/results/3_place.def $(RESULTS)/spares.tsv scripts/check_spares.py $(SPARE_KIT)
	mkdir -p $(SPARES_CHECK)
	awk '$$2 == "spare_grid_r1c2_inv2_0" && $$5 == "FIXED" { $$7 += 54 } { print }' $(BUILD)/results/3_place.def \
	  | sed -e 's/ ( spare_csr0_nand2_0 A )//' -e 's/^\( *- scan_en ( PIN scan_en )\)/\1 ( spare_csr0_nand2_0 A )/' \
	  > $(SPARES_CHECK)/3_place_doctored.def
	python3 scripts/check_spares.py $(SPARES_CHECK)/3_place_doctored.def --lef $(CELL_LEFS) --spares $(RESULTS)/spares.tsv \
	  --kit $(SPARE_KIT) > $(SPARES_CHECK)/doctored.txt; status=$$?; cat $(SPARES_CHECK)/doctored.txt; \
	  test $$status -ne 0 && grep -q 'FAIL spare_grid_r1c2_inv2_0 is at' $(SPARES_CHECK)/doctored.txt \
	  && grep -q 'FAIL spare_csr0_nand2_0/A is on scan_en' $(SPARES_CHECK)/doctored.txt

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
# overflow, threshold flavours, utilization and the supply bumps
LAYOUT_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS)
FINAL_REPORTS := $(BUILD)/final_reports
LAYOUT_ENV := LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SPEF=$(RESULTS)/6_final.spef MODE_SDC=$(FUNC_SDC)
.PHONY: layout-checks layout-report-slow layout-report-fast route-overflow slvt-share utilization check-spares-final \
  spare-reach bumps
CLOCK_SLEW_CHECKS := $(foreach corner,slow typical fast,$(foreach mode,func shift,clock-slew-$(corner)-$(mode)))
layout-checks: layout-report-slow layout-report-fast route-overflow slvt-share utilization check-spares-final \
  rx-window-slow rx-window-fast $(CLOCK_SLEW_CHECKS) clock-slew-doctored
layout-report-slow layout-report-fast: layout-report-%: $(FINAL_GDS) scripts/layout_report.tcl
	mkdir -p $(FINAL_REPORTS)
	CORNER=$* LIBS="$(if $(filter slow,$*),$(SLOW_LIBS),$(FAST_LIBS))" $(LAYOUT_ENV) \
	  $(PNR) scripts/layout_report.tcl > $(FINAL_REPORTS)/layout_$*.txt 2>&1; \
	  status=$$?; grep '^layout_report' $(FINAL_REPORTS)/layout_$*.txt; exit $$status
# RF receive inputs: slacks and the delay that hold repair put on each, at SS and FF
rx-window-slow rx-window-fast: rx-window-%: $(FINAL_GDS) scripts/rx_window.tcl
	mkdir -p $(FINAL_REPORTS)
	CORNER=$* LIBS="$(if $(filter slow,$*),$(SLOW_LIBS),$(FAST_LIBS))" $(LAYOUT_ENV) \
	  $(PNR) scripts/rx_window.tcl > $(FINAL_REPORTS)/rx_window_$*.txt 2>&1; \
	  status=$$?; grep '^rx_window' $(FINAL_REPORTS)/rx_window_$*.txt; exit $$status
# Clock-pin slew at each corner and mode: at most 60 ps on registers and clock gates, the specification's figure for
# the typical corner held at every corner, and within the SRAM model's 227 ps limit at the SRAMs' clock pins
CLOCK_SLEW_LIMIT := 60
MACRO_CLOCK_SLEW_LIMIT := 227
.PHONY: $(CLOCK_SLEW_CHECKS)
$(CLOCK_SLEW_CHECKS): clock-slew-%: $(FINAL_GDS) scripts/clock_slew.tcl
	mkdir -p $(FINAL_REPORTS)
	corner=$(word 1,$(subst -, ,$*)); mode=$(word 2,$(subst -, ,$*)); \
	CORNER=$$corner MODE=$$mode LIBS="$(if $(findstring slow-,$*),$(SLOW_LIBS),$(if $(findstring typical-,$*),$(TYPICAL_LIBS),$(FAST_LIBS)))" \
	  LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SPEF=$(RESULTS)/6_final.spef MODE_SDC=$(CONSTRAINTS)/$$mode.sdc \
	  CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) MACRO_CLOCK_SLEW_LIMIT=$(MACRO_CLOCK_SLEW_LIMIT) \
	  $(PNR) scripts/clock_slew.tcl > $(FINAL_REPORTS)/clock_slew_$*.txt 2>&1; \
	  status=$$?; grep '^clock_slew' $(FINAL_REPORTS)/clock_slew_$*.txt; exit $$status
# With a limit that the layout's own tree breaks (20 ps), the check must fail.
.PHONY: clock-slew-doctored
clock-slew-doctored: $(FINAL_GDS) scripts/clock_slew.tcl
	mkdir -p $(FINAL_REPORTS)
	CORNER=typical MODE=func LIBS="$(TYPICAL_LIBS)" LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(FINAL_DEF) \
	  LAYOUT_SPEF=$(RESULTS)/6_final.spef MODE_SDC=$(CONSTRAINTS)/func.sdc CLOCK_SLEW_LIMIT=20 \
	  MACRO_CLOCK_SLEW_LIMIT=$(MACRO_CLOCK_SLEW_LIMIT) $(PNR) scripts/clock_slew.tcl \
	  > $(FINAL_REPORTS)/clock_slew_doctored.txt 2>&1; status=$$?; grep '^clock_slew' $(FINAL_REPORTS)/clock_slew_doctored.txt; \
	  test $$status -ne 0 && grep -q 'FAIL registers' $(FINAL_REPORTS)/clock_slew_doctored.txt

# RF port registers against the distance rule of the speed grade's plan (its section Port registers at the east
# edge), and once on a layout read with limits that its own registers break, on which the check must fail
PORT_DISTANCE_IN ?= 100
PORT_DISTANCE_OUT ?= 100
.PHONY: port-registers port-registers-doctored
port-registers port-registers-doctored: $(FINAL_GDS) scripts/port_registers.tcl
	mkdir -p $(FINAL_REPORTS)
	LIBS="$(SLOW_LIBS)" $(LAYOUT_ENV) \
	  PORT_DISTANCE_IN=$(if $(filter %doctored,$@),20,$(PORT_DISTANCE_IN)) \
	  PORT_DISTANCE_OUT=$(if $(filter %doctored,$@),20,$(PORT_DISTANCE_OUT)) \
	  $(PNR) scripts/port_registers.tcl > $(FINAL_REPORTS)/$@.txt 2>&1; \
	  status=$$?; grep '^port_registers' $(FINAL_REPORTS)/$@.txt | tail -3; \
	  if [ "$@" = port-registers-doctored ]; then test $$status -ne 0 && grep -q 'FAIL$$' $(FINAL_REPORTS)/$@.txt; \
	  else exit $$status; fi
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
check-spares-final: $(FINAL_GDS) $(RESULTS)/spares.tsv scripts/check_spares.py $(SPARE_KIT)
	python3 scripts/check_spares.py $(FINAL_DEF) --lef $(CELL_LEFS) --spares $(RESULTS)/spares.tsv --kit $(SPARE_KIT)

# Reach of the spare cells: for each cell that release 1.2's ECO added, the nearest free spare that could stand in
# for it on a layout's spare list, each ECO cell placed at the centre of the registers that it joined
SPARE_LIST ?= build/handoff/titmouse_dpd_spares.tsv
ECO_CELLS := runs/eco_release_1_2_cells.tsv
spare-reach: $(SPARE_LIST) $(ECO_CELLS) $(FINAL_DEF) scripts/spare_reach.py
	mkdir -p $(FINAL_REPORTS)
	python3 scripts/spare_reach.py $(ECO_CELLS) --spares $(SPARE_LIST) --def $(FINAL_DEF) \
	  -o $(FINAL_REPORTS)/spare_reach.txt

# Hand-off views in one folder: GDS, LEF abstract, netlist, the SPEF, and for each mode and corner the
# Liberty model, the SDC as signed off and the clock arrival at the port budgets' reference register.
# Every model and SDC is written in a session of its own, so that no corner takes another's clock-to-output.
# The open timer extracts and writes the SDC, as sign-off does (tools page, section Hand-off views).
VIEW_NAME := $(TOP)
HANDOFF := build/handoff
SHIP_RESULTS ?= $(RESULTS)
SHIP_DEF := $(SHIP_RESULTS)/6_final.def
SHIP_GDS := $(SHIP_RESULTS)/6_final.gds
HANDOFF_WORK := build/handoff_work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
OPENROAD := openroad -exit -no_init -threads $(THREADS)
RESET_PORTS := $(shell python3 -c 'import json; d = json.load(open("design.json")); \
  print(" ".join([d["reset"]["port"]] + [r["port"] for r in d.get("more_resets", [])]))')

# Run-time copies of the sequential libraries without the clock gates' condition on CLK to GCLK. With
# scan_en held at 1 in shift mode the timer otherwise passes no clock edge through a gate, and the
# registers behind it go untimed. Sign-off reads the libraries with the same change.
ICG_FREE := $(HANDOFF_WORK)/liberty
ungated = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(ICG_FREE)/$(notdir $(lib)),$(lib)))
ICG_FREE_LIBS := $(filter $(ICG_FREE)/%,$(call ungated,$(SLOW_LIBS) $(FAST_LIBS)))
$(ICG_FREE)/%.lib: $(LIB_DIR)/%.lib
	mkdir -p $(dir $@)
	grep -q 'when : "(ENA) + (!ENA \* SE)";' $<
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
corner_libs = $(call ungated,$(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS)))
model_lib = $(HANDOFF)/$(VIEW_NAME)_$(if $(filter func,$(1)),,$(1)_)$(2).lib
HANDOFF_ENV := VIEWS=$(HANDOFF) VIEW_NAME=$(VIEW_NAME) HANDOFF_WORK=$(HANDOFF_WORK) PLATFORM_DIR=$(PLATFORM_DIR) RESET_PORTS="$(RESET_PORTS)" \
  LEFS="$(LAYOUT_LEFS)" FINAL_DEF=$(SHIP_DEF) LAYOUT_SPEF=$(HANDOFF)/$(VIEW_NAME).spef
define handoff_step
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(1) > $(HANDOFF_WORK)/$(2).log 2>&1 || (tail -20 $(HANDOFF_WORK)/$(2).log; false)
endef

.PHONY: views
views: $(HANDOFF)/$(VIEW_NAME).gds $(HANDOFF)/$(VIEW_NAME).lef $(HANDOFF)/$(VIEW_NAME).v $(HANDOFF)/$(VIEW_NAME).spef \
  $(HANDOFF)/$(VIEW_NAME)_spares.tsv \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call model_lib,$(mode),$(corner)) \
    $(HANDOFF)/$(VIEW_NAME)_$(mode)_$(corner).sdc $(HANDOFF)/$(VIEW_NAME)_$(mode)_$(corner)_reference.tsv))

$(HANDOFF)/$(VIEW_NAME).gds: $(SHIP_GDS)
	mkdir -p $(HANDOFF)
	cp $(SHIP_GDS) $@
	test -s $@
# The spare cells of the shipped layout, with master and location, for metal-only changes
$(HANDOFF)/$(VIEW_NAME)_spares.tsv: $(SHIP_GDS) scripts/check_spares.py
	mkdir -p $(HANDOFF)
	python3 scripts/check_spares.py $(SHIP_DEF) --lef $(CELL_LEFS) --write-list $@
$(HANDOFF)/$(VIEW_NAME).lef $(HANDOFF)/$(VIEW_NAME).v &: $(SHIP_GDS) flow/write_handoff.tcl
	$(call handoff_step,STEP=abstract LIBS="$(SLOW_LIBS)" FINAL_DB=$(SHIP_RESULTS)/6_final.odb $(PNR) flow/write_handoff.tcl,abstract)
$(HANDOFF)/$(VIEW_NAME).spef: $(SHIP_GDS) flow/write_handoff.tcl
	$(call handoff_step,STEP=parasitics LIBS="$(SLOW_LIBS)" $(OPENROAD) flow/write_handoff.tcl,parasitics)

define handoff_rules
$(call model_lib,$(1),$(2)): $(HANDOFF)/$(VIEW_NAME).spef $(CONSTRAINTS)/$(1).sdc flow/write_handoff.tcl $(ICG_FREE_LIBS)
	$$(call handoff_step,STEP=model MODE=$(1) CORNER=$(2) MODE_SDC=$(CONSTRAINTS)/$(1).sdc LIBS="$$(call corner_libs,$(2))" \
	  FINAL_DB=$$(SHIP_RESULTS)/6_final.odb $$(PNR) flow/write_handoff.tcl,model_$(1)_$(2))
$(HANDOFF)/$(VIEW_NAME)_$(1)_$(2).sdc $(HANDOFF)/$(VIEW_NAME)_$(1)_$(2)_reference.tsv &: $(HANDOFF)/$(VIEW_NAME).spef \
  $(CONSTRAINTS)/$(1).sdc flow/write_handoff.tcl $(ICG_FREE_LIBS)
	$$(call handoff_step,STEP=constraints MODE=$(1) CORNER=$(2) MODE_SDC=$(CONSTRAINTS)/$(1).sdc LIBS="$$(call corner_libs,$(2))" \
	  $$(OPENROAD) flow/write_handoff.tcl,constraints_$(1)_$(2))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_rules,$(mode),$(corner)))))

# The views checked as the chip uses them: each mode and corner timed through the model in a small top and
# compared port by port with the flat block, and the abstract's pins and obstructions against the GDS and
# the netlist. Each check is also run once on a doctored input, on which it must fail.
HANDOFF_CHECK := build/handoff_check
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
VIEW_COMPARISONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/compare_$(mode)_$(corner).txt))
.PHONY: views-check views-timing views-abstract views-doctored
views-check: views-timing views-abstract views-doctored
views-timing: $(VIEW_COMPARISONS)

define view_check_rules
$(HANDOFF_CHECK)/chip_$(1)_$(2).tsv: $(call model_lib,$(1),$(2)) $(HANDOFF)/$(VIEW_NAME).lef $(HANDOFF)/$(VIEW_NAME)_$(1)_$(2).sdc \
  $(HANDOFF)/$(VIEW_NAME)_$(1)_$(2)_reference.tsv scripts/chip_timing.tcl scripts/port_slacks.tcl $(ICG_FREE_LIBS)
	mkdir -p $(HANDOFF_CHECK)
	VIEWS=$(HANDOFF) VIEW_NAME=$(VIEW_NAME) MODE=$(1) CORNER=$(2) WORK=$(HANDOFF_CHECK) TECH_LEF=$(TECH_LEF) LIBS="$$(call corner_libs,$(2))" \
	  MODEL=$$(call model_lib,$(1),$(2)) PORT_SLACKS=$$@ $$(OPENROAD) scripts/chip_timing.tcl > $(HANDOFF_CHECK)/chip_$(1)_$(2).log 2>&1 \
	  || (rm -f $$@; tail -20 $(HANDOFF_CHECK)/chip_$(1)_$(2).log; false)
	grep '^chip_timing' $(HANDOFF_CHECK)/chip_$(1)_$(2).log
$(HANDOFF_CHECK)/block_$(1)_$(2).tsv: $(HANDOFF)/$(VIEW_NAME).spef $(CONSTRAINTS)/$(1).sdc scripts/block_port_timing.tcl \
  scripts/port_slacks.tcl $(ICG_FREE_LIBS)
	mkdir -p $(HANDOFF_CHECK)
	MODE=$(1) CORNER=$(2) LEFS="$(LAYOUT_LEFS)" LIBS="$$(call corner_libs,$(2))" LAYOUT_DEF=$(SHIP_DEF) \
	  LAYOUT_SPEF=$(HANDOFF)/$(VIEW_NAME).spef MODE_SDC=$(CONSTRAINTS)/$(1).sdc PORT_SLACKS=$$@ \
	  $$(OPENROAD) scripts/block_port_timing.tcl > $(HANDOFF_CHECK)/block_$(1)_$(2).log 2>&1 \
	  || (rm -f $$@; tail -20 $(HANDOFF_CHECK)/block_$(1)_$(2).log; false)
	grep '^block_port_timing' $(HANDOFF_CHECK)/block_$(1)_$(2).log
$(HANDOFF_CHECK)/compare_$(1)_$(2).txt: $(HANDOFF_CHECK)/block_$(1)_$(2).tsv $(HANDOFF_CHECK)/chip_$(1)_$(2).tsv \
  scripts/compare_port_slacks.py
	python3 scripts/compare_port_slacks.py $(HANDOFF_CHECK)/block_$(1)_$(2).tsv $(HANDOFF_CHECK)/chip_$(1)_$(2).tsv \
	  --label "$(1) $(2)" > $$@.new; status=$$$$?; grep '^compare_port_slacks' $$@.new; mv $$@.new $$@; exit $$$$status
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call view_check_rules,$(mode),$(corner)))))

ABSTRACT_INPUTS := $(HANDOFF)/$(VIEW_NAME).lef $(HANDOFF)/$(VIEW_NAME).gds $(HANDOFF)/$(VIEW_NAME).v
views-abstract: $(ABSTRACT_INPUTS) scripts/check_abstract.py
	python3 scripts/check_abstract.py $(HANDOFF)/$(VIEW_NAME).lef --gds $(HANDOFF)/$(VIEW_NAME).gds \
	  --netlist $(HANDOFF)/$(VIEW_NAME).v --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --tech-lef $(TECH_LEF) --top $(VIEW_NAME)

# Doctored copies: a pin moved to another layer, a pin renamed, M3 left out of the obstructions, and a
# model slack list one port of which reads 1 ps better than the block. Both checks must fail on them.
views-doctored: $(ABSTRACT_INPUTS) $(HANDOFF_CHECK)/block_func_fast.tsv scripts/check_abstract.py scripts/compare_port_slacks.py
	mkdir -p $(HANDOFF_CHECK)/doctored
	sed -e '/^  PIN sym_valid/,/^  END sym_valid/s/LAYER M[0-9] ;/LAYER M2 ;/' -e 's/^  PIN irq$$/  PIN irq_n/' \
	  -e 's/^  END irq$$/  END irq_n/' -e '/^  OBS/,/^  END/{/LAYER M3 ;/,+1d}' \
	  $(HANDOFF)/$(VIEW_NAME).lef > $(HANDOFF_CHECK)/doctored/$(VIEW_NAME).lef
	! python3 scripts/check_abstract.py $(HANDOFF_CHECK)/doctored/$(VIEW_NAME).lef --gds $(HANDOFF)/$(VIEW_NAME).gds \
	  --netlist $(HANDOFF)/$(VIEW_NAME).v --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --tech-lef $(TECH_LEF) --top $(VIEW_NAME)
	awk -F'\t' 'BEGIN { OFS = FS } $$1 == "s_axi_wdata[13]" { $$4 = sprintf("%.2f", $$4 + 1) } { print }' \
	  $(HANDOFF_CHECK)/block_func_fast.tsv > $(HANDOFF_CHECK)/doctored/model_func_fast.tsv
	python3 scripts/compare_port_slacks.py $(HANDOFF_CHECK)/block_func_fast.tsv $(HANDOFF_CHECK)/doctored/model_func_fast.tsv \
	  --label doctored > $(HANDOFF_CHECK)/doctored/compare.txt; status=$$?; \
	  grep '^compare_port_slacks' $(HANDOFF_CHECK)/doctored/compare.txt; test $$status -ne 0

# The layout, rebuilt at this commit, against the digest recorded from its release build (components with master,
# place and orientation, and every connection). The doctored copy flips one spare gate and moves one load to another
# net, and the check must name both parts.
RELEASE_DIGEST := runs/release_1_7_layout.digest
.PHONY: release-digest release-digest-doctored
release-digest: $(FINAL_GDS) scripts/layout_digest.py $(RELEASE_DIGEST)
	python3 scripts/layout_digest.py $(FINAL_DEF) --check $(RELEASE_DIGEST)
release-digest-doctored: $(FINAL_GDS) scripts/layout_digest.py $(RELEASE_DIGEST)
	mkdir -p $(FINAL_REPORTS)/doctored
	sed -e '/^    - spare_csr0_nand2_1 /{s/ ) FS ;/ ) S ;/;t;s/ ) S ;/ ) FS ;/;t;s/ ) N ;/ ) FN ;/;t;s/ ) FN ;/ ) N ;/;}' -e '0,/ ( spare_grid_r0c0_nand2_0 A )/s///' \
	  -e '0,/^\( *- scan_en ( PIN scan_en )\)/s//\1 ( spare_grid_r0c0_nand2_0 A )/' $(FINAL_DEF) > $(FINAL_REPORTS)/doctored/digest.def
	python3 scripts/layout_digest.py $(FINAL_REPORTS)/doctored/digest.def --check $(RELEASE_DIGEST) \
	  > $(FINAL_REPORTS)/doctored/digest.txt; status=$$?; cat $(FINAL_REPORTS)/doctored/digest.txt; test $$status -ne 0 \
	  && grep -q 'FAIL components' $(FINAL_REPORTS)/doctored/digest.txt && grep -q 'FAIL connections' $(FINAL_REPORTS)/doctored/digest.txt \
	  && ! grep -q 'FAIL supply_connections' $(FINAL_REPORTS)/doctored/digest.txt

# The bump map is committed; make signoff writes it again from the final DEF.
bumps: $(FINAL_GDS) scripts/bumps.py
	python3 scripts/bumps.py $(FINAL_DEF) -o signoff/bumps.toml

# The README's picture of the placed block
doc/layout.png: $(BUILD)/results/3_place.def scripts/layout_picture.py
	python3 scripts/layout_picture.py $(BUILD)/results/3_place.def --lef $(CELL_LEFS) -o $@

# Sign-off from a clean build: the three levels' flows to GDS, each layout checked against the digest recorded from
# its release build, the sign-off command on the three layouts, then the project's own checks, with the derivative's
# detector on its unit bench, its mutants and its alignment loop. The three builds run side by side on 5 threads
# each, as separate make runs, since the flow's own makefile does not take parallel jobs. Two sign-off runs then go
# side by side on 4 threads each with the release's own checks, and the derivative's, the largest, follows on 4
# beside the other levels' checks. Every step runs, and the target fails if any of them did.
SIGNOFF_THREADS := 4
.PHONY: signoff signoff-layouts-release signoff-layouts-taps2 signoff-layouts-fast
signoff:
	$(MAKE) clean-flow taps2-clean fast-clean
	mkdir -p build
	status=0; \
	for level in release taps2 fast; do \
	  $(MAKE) THREADS=5 signoff-layouts-$$level > build/signoff_layouts_$$level.log 2>&1 & \
	  eval "pid_$$level=$$!"; \
	done; \
	for level in release taps2 fast; do \
	  eval "wait \$$pid_$$level" || { echo "signoff: the $$level layouts failed"; tail -20 build/signoff_layouts_$$level.log; status=1; }; \
	done; \
	exit $$status
	status=0; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_THREADS) --out build/so_full > build/so_full.log 2>&1 & full=$$!; \
	signoff run signoff/$(FAST_TOP).toml -j $(SIGNOFF_THREADS) --out build/so_fast > build/so_fast.log 2>&1 & fast=$$!; \
	$(MAKE) release-digest release-digest-doctored taps2-release-digest taps2-release-digest-doctored \
	  fast-release-digest fast-release-digest-doctored || status=1; \
	$(MAKE) -k layout-checks || status=1; \
	$(MAKE) release-fourstate || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) -k views-check || status=1; \
	$(MAKE) spare-reach || status=1; \
	wait $$full || status=1; wait $$fast || status=1; \
	tail -3 build/so_full.log build/so_fast.log; \
	signoff run signoff/$(TAPS2_TOP).toml -j $(SIGNOFF_THREADS) --out build/so_taps2 > build/so_taps2.log 2>&1 & taps2=$$!; \
	$(MAKE) -k fast-checks || status=1; \
	$(MAKE) -k taps2-checks || status=1; \
	$(MAKE) taps2-unit taps2-detector-mutants taps2-converge || status=1; \
	wait $$taps2 || status=1; \
	tail -3 build/so_taps2.log; \
	exit $$status

# The layouts that make signoff judges, each with its hand-off views
signoff-layouts-release:
	$(MAKE) final
	$(MAKE) bumps views
signoff-layouts-taps2:
	$(MAKE) taps2-final
	$(MAKE) taps2-bumps taps2-views
signoff-layouts-fast:
	$(MAKE) fast-final
	$(MAKE) fast-bumps fast-views

# Four-state reset simulation on the patched RTL and on the synthesized and final netlists
.PHONY: release-fourstate
release-fourstate: $(SRC)/patched
	mkdir -p build/fourstate
	sed 's#^rtl/#$(SRC)/rtl/#' tests/fourstate/rtl.f > build/fourstate/rtl.f
	$(MAKE) --no-print-directory fourstate fourstate-stitched FOURSTATE_RTL_FILES=build/fourstate/rtl.f

# Unit benches on the patched RTL, each building into its own folder under build/unit. Every bench runs, and the
# target fails if any of them failed. A bench's builds run side by side on one thread each.
UNIT_BENCHES := $(patsubst tests/unit/%/Makefile,%,$(wildcard tests/unit/*/Makefile))
UNIT_JOBS := 3
.PHONY: unit
unit: $(SRC)/patched
	@status=0; \
	for bench in $(UNIT_BENCHES); do \
	  started=$$(date +%s); \
	  if $(MAKE) --no-print-directory -j $(UNIT_JOBS) -C tests/unit/$$bench test JOBS=1 \
	      BUILD=$(CURDIR)/build/unit/$$bench RTL_DIR=$(CURDIR)/$(SRC)/rtl; then \
	    echo "unit: $$bench passed in $$(( $$(date +%s) - started )) s"; \
	  else \
	    echo "unit: $$bench FAILED"; status=1; \
	  fi; \
	done; \
	exit $$status

# Proof that the surviving upd_ctrl mutant changes no port, at each MEM_TAPS, and that u_regs holds
# write data bit 15 still while a core-side write is in flight. Each control copy must fail, with a counterexample
# and not an error, to show that the proof can fail at all.
FORMAL := build/formal
FORMAL_TASKS := taps1 taps2 taps3
.PHONY: formal
formal:
	python3 tests/formal/mutate.py sticky_always -o $(FORMAL)/sticky_always.sv
	python3 tests/formal/mutate.py sticky_never -o $(FORMAL)/sticky_never.sv
	@cd tests/formal && for task in $(FORMAL_TASKS); do \
	  sby -f -d $(CURDIR)/$(FORMAL)/upd_ctrl_$$task upd_ctrl_sticky.sby $$task > $(CURDIR)/$(FORMAL)/$$task.log 2>&1; \
	  status=$$?; grep -h DONE $(CURDIR)/$(FORMAL)/$$task.log; \
	  if [ $$status -ne 0 ]; then echo "formal: $$task did not pass"; exit 1; fi; \
	done
	@cd tests/formal && sby -f -d $(CURDIR)/$(FORMAL)/upd_ctrl_control upd_ctrl_sticky.sby control \
	  > $(CURDIR)/$(FORMAL)/control.log 2>&1; \
	  status=$$?; grep -h DONE $(CURDIR)/$(FORMAL)/control.log; \
	  if [ $$status -ne 2 ]; then echo "formal: the control mutant did not fail with a counterexample"; exit 1; fi
	$(MAKE) --no-print-directory src
	mkdir -p $(FORMAL)/wdata_stable $(FORMAL)/wdata_stable_control
	cp $(SRC)/rtl/axi_regs.sv $(FORMAL)/wdata_stable/axi_regs.sv
	sed 's/assign s_axi_wready  = wready_q & ~rst;/assign s_axi_wready  = ~rst;/' $(SRC)/rtl/axi_regs.sv \
	  > $(FORMAL)/wdata_stable_control/axi_regs.sv
	! cmp -s $(FORMAL)/wdata_stable/axi_regs.sv $(FORMAL)/wdata_stable_control/axi_regs.sv
	@cd tests/formal && sby -f -d $(CURDIR)/$(FORMAL)/wdata_stable_prove wdata_stable.sby stable \
	  > $(CURDIR)/$(FORMAL)/wdata_stable.log 2>&1; \
	  status=$$?; grep -h DONE $(CURDIR)/$(FORMAL)/wdata_stable.log; \
	  if [ $$status -ne 0 ]; then echo "formal: write data bit 15 is not proved stable"; exit 1; fi
	@cd tests/formal && sby -f -d $(CURDIR)/$(FORMAL)/wdata_stable_fail wdata_stable.sby control \
	  > $(CURDIR)/$(FORMAL)/wdata_stable_control.log 2>&1; \
	  status=$$?; grep -h DONE $(CURDIR)/$(FORMAL)/wdata_stable_control.log; \
	  if [ $$status -ne 2 ]; then echo "formal: the open write channel did not fail with a counterexample"; exit 1; fi

# No register of the synthesized netlist repeats another or holds a constant, but those listed with a reason
.PHONY: check-registers
check-registers: $(NETLIST) scripts/duplicate_registers.py tests/equiv/repeated_registers.txt
	python3 scripts/duplicate_registers.py $(NETLIST) --allowed tests/equiv/repeated_registers.txt

# The coefficients, flags and delay steps that the top-level vectors expect of the updates, against release 1.0
.PHONY: check-results
check-results:
	python3 tests/cases/top/update_results.py --check

# CI: the benches of the three levels and the update results, the unit benches (the derivative's update engine
# with its alignment loop at delays 0 and 1 among them) and proofs, synthesis, the flow through global placement and
# its checks, and the derivative's and the speed grade's constraints on their synthesized netlists
ci:
	$(MAKE) src
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench
	$(MAKE) taps2-src
	signoff run signoff/$(TAPS2_TOP).toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_taps2_bench
	$(MAKE) fast-src
	signoff run signoff/$(FAST_TOP).toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_fast_bench
	$(MAKE) check-results check-results-taps2 check-results-fast
	$(MAKE) unit taps2-unit formal
	$(MAKE) synth check-registers place
	$(MAKE) checks equiv-place early
	$(MAKE) taps2-synth
	signoff run signoff/$(TAPS2_TOP).toml -j $(THREADS) --early $(TAPS2)/flow/synth/$(TAPS2_TOP).v --out $(TAPS2)/early
	$(MAKE) fast-synth
	signoff run signoff/$(FAST_TOP).toml -j $(THREADS) --early $(FAST)/flow/synth/$(FAST_TOP).v --out $(FAST)/early

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/orfs \
	  $(BUILD)/equiv $(BUILD)/early $(SPARES_CHECK) $(FINAL_REPORTS) $(HANDOFF) $(HANDOFF_WORK) $(HANDOFF_CHECK) $(OUTLINE) build/eco

# The metal-only ECO of release 1.3.1 on release 1.3's layout (eco/) runs at commit 8d20f55 (README, Status);
# release 1.7's layouts carry its change in the RTL, so it is not included here.

# Two-tap derivative
include taps2/taps2.mk

# Speed grade at 1.152 GHz
include fast/fast.mk
