# ECO on the routed database of the release: the patched RTL and testbench, their synthesis, and the ECO stage.
# Release 1.3.1 is a change on the metal layers alone, made from the spare cells of release 1.3.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

# Patched copies of the frozen RTL and the testbench
.PHONY: eco-src
eco-src: $(ECO_SRC)/patched
$(ECO_SRC)/patched: $(RTL) tb/titmouse_dpd_tb.sv $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Synthesis of the patched RTL, with the release's script and settings. It is the ECO level's synthesized netlist,
# against which the ECO layout is proved.
ECO_SOURCES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_NETLIST := $(ECO)/synth/$(TOP).v
.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): SOURCES = $(ECO_SOURCES)
$(ECO_NETLIST): $(ECO_SRC)/patched $(FUNC_SDC) tools/synth.tcl
	mkdir -p $(dir $@)
	rm -rf $(dir $@)stages
	$(call synthesize,$@)
	python3 scripts/report_cells.py $@ --lef $(CELL_LEFS) | tee $(ECO)/synth/cells.txt

# The ECO stage. On the routed database of the release, the pins of spare cells and of the cells that they feed move
# as eco/plan.tsv says, and the nets whose pins moved are routed again. The flow's own final report and GDS merge
# then run on the result.
ECO_PLAN := eco/plan.tsv
ECO_RESULTS := $(abspath $(ECO)/results)
ECO_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(ECO)/orfs) RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(abspath $(ECO)/logs) \
  REPORTS_DIR=$(abspath $(ECO)/reports) OBJECTS_DIR=$(abspath $(ECO)/objects) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" $(ORFS_TOOL_VARIABLES)
ECO_FILLED := $(ECO_RESULTS)/6_1_fill.odb
ECO_DEF := $(ECO_RESULTS)/6_final.def
ECO_GDS := $(ECO_RESULTS)/6_final.gds

.PHONY: eco eco-layout
eco: $(ECO_GDS)
eco-layout: $(ECO_FILLED)
$(ECO_FILLED): $(ECO_PLAN) $(FINAL_GDS) flow/eco.tcl
	rm -rf $(ECO_RESULTS) $(ECO)/logs $(ECO)/reports $(ECO)/objects $(ECO)/orfs
	mkdir -p $(ECO_RESULTS) $(ECO)/logs $(ECO)/reports
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	ECO_START_DB=$(RESULTS)/6_final.odb ECO_PLAN=$(abspath $(ECO_PLAN)) ECO_RECORD=$(abspath $(ECO))/changes.tsv \
	  $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco
	grep '^eco:' $(ECO)/logs/eco.log
	test -s $@
$(ECO_DEF): $(ECO_FILLED)
	$(ECO_FLOW) do-6_final.sdc do-6_report
	test -s $@
$(ECO_GDS): $(ECO_DEF)
	$(ECO_FLOW) do-gds
	test -s $@

# The project's own checks on the ECO layout: timing, clocks and the predistorter at each corner, threshold
# flavours and utilization as for the release, the overflow of the ECO's incremental global route, the power
# grid's shapes below M8 against the release, the spare cells against the plan, four-state reset simulation and
# scan shift through every chain
ECO_REPORTS := $(ECO)/final_reports
.PHONY: eco-checks eco-layout-report-slow eco-layout-report-fast eco-overflow eco-slvt-share eco-utilization \
  eco-power-shapes eco-power-shapes-doctored eco-spares eco-fourstate eco-scan-shift eco-clock-slew
eco-checks: eco-layout-report-slow eco-layout-report-fast eco-overflow eco-slvt-share eco-utilization \
  eco-power-shapes eco-power-shapes-doctored eco-cells eco-cells-doctored eco-base-layers eco-base-layers-doctored \
  eco-spares eco-paths eco-fourstate \
  eco-scan-shift eco-clock-slew
# Clock-pin slew of the ECO layout at each corner and mode, as make layout-checks reads it on the others
eco-clock-slew: $(ECO_GDS) scripts/clock_slew.tcl
	mkdir -p $(ECO_REPORTS)
	status=0; \
	for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(SLOW_LIBS)";; typical) libs="$(TYPICAL_LIBS)";; *) libs="$(FAST_LIBS)";; esac; \
	  for mode in func shift; do \
	    CORNER=$$corner MODE=$$mode LIBS="$$libs" LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(ECO_DEF) \
	      LAYOUT_SPEF=$(ECO_RESULTS)/6_final.spef MODE_SDC=$(CONSTRAINTS)/$$mode.sdc \
	      CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) MACRO_CLOCK_SLEW_LIMIT=$(MACRO_CLOCK_SLEW_LIMIT) \
	      $(PNR) scripts/clock_slew.tcl > $(ECO_REPORTS)/clock_slew_$${corner}_$$mode.txt 2>&1 || status=1; \
	    grep '^clock_slew' $(ECO_REPORTS)/clock_slew_$${corner}_$$mode.txt; \
	  done; \
	done; \
	exit $$status
eco-layout-report-slow eco-layout-report-fast: eco-layout-report-%: $(ECO_GDS) scripts/layout_report.tcl
	mkdir -p $(ECO_REPORTS)
	CORNER=$* LIBS="$(if $(filter slow,$*),$(SLOW_LIBS),$(FAST_LIBS))" LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(ECO_DEF) \
	  LAYOUT_SPEF=$(ECO_RESULTS)/6_final.spef MODE_SDC=$(FUNC_SDC) \
	  $(PNR) scripts/layout_report.tcl > $(ECO_REPORTS)/layout_$*.txt 2>&1; \
	  status=$$?; grep '^layout_report' $(ECO_REPORTS)/layout_$*.txt; exit $$status
eco-overflow: $(ECO_FILLED) scripts/route_overflow.tcl
	mkdir -p $(ECO_REPORTS)
	ROUTE_DB=$(ECO_FILLED) PLATFORM_DIR=$(PLATFORM_DIR) FASTROUTE_TCL=$(PLATFORM_DIR)/fastroute.tcl \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	  CONGESTION_REPORT=$(ECO_REPORTS)/congestion.rpt \
	  $(PNR) scripts/route_overflow.tcl > $(ECO_REPORTS)/route_overflow.txt 2>&1; \
	  status=$$?; grep '^route_overflow' $(ECO_REPORTS)/route_overflow.txt; exit $$status
eco-slvt-share: $(ECO_GDS)
	mkdir -p $(ECO_REPORTS)
	python3 scripts/report_cells.py $(ECO_RESULTS)/6_final.v --lef $(CELL_LEFS) --max-slvt 32 \
	  | tee $(ECO_REPORTS)/cells_final.txt
eco-utilization: $(ECO_GDS) scripts/utilization.py
	python3 scripts/utilization.py $(ECO_DEF) --lef $(CELL_LEFS) --outline $(OUTLINE_IN_USE) --start 46.0
eco-fourstate: $(ECO_GDS)
	$(MAKE) --no-print-directory fourstate-stitched FOURSTATE_STITCHED=$(ECO_RESULTS)/6_final.v \
	  FOURSTATE_BUILD=$(ECO)/fourstate
# A register that an ECO adds stays off the scan chains unless a spare flop on a chain takes its place; list it here
# with --unscanned and its reason.
ECO_UNSCANNED ?=
eco-scan-shift: $(ECO_GDS)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_BUILD=$(ECO)/scan \
	  SCAN_TRACE_OPTIONS="$(SCAN_TRACE_OPTIONS) $(ECO_UNSCANNED)"

# Power and ground on M1 to M7, which the sign-off's frozen check leaves out, shape by shape and via by via against
# the release. The doctored copy moves one M5 strap end and drops one M4 to M5 via, and the check must name both.
eco-power-shapes: $(ECO_GDS) scripts/check_power_shapes.py
	python3 scripts/check_power_shapes.py $(FINAL_DEF) $(ECO_DEF)
eco-power-shapes-doctored: $(ECO_GDS) scripts/check_power_shapes.py
	mkdir -p $(ECO_REPORTS)/doctored
	sed -e '0,/NEW M5 120 + SHAPE STRIPE ( 99796 80544 )/s//NEW M5 120 + SHAPE STRIPE ( 99796 80580 )/' \
	  -e '0,/NEW M4 0 + SHAPE STRIPE ( 99796 163536 ) VIA45_1_2_58_58/{//d}' $(ECO_DEF) \
	  > $(ECO_REPORTS)/doctored/6_final.def
	python3 scripts/check_power_shapes.py $(FINAL_DEF) $(ECO_REPORTS)/doctored/6_final.def \
	  > $(ECO_REPORTS)/doctored/power_shapes.txt; status=$$?; cat $(ECO_REPORTS)/doctored/power_shapes.txt; \
	  test $$status -ne 0 && grep -q 'FAIL VDD lost M5 width 120 + SHAPE STRIPE (99796 80544)' \
	  $(ECO_REPORTS)/doctored/power_shapes.txt && grep -q 'FAIL VDD lost M4 .*(99796 163536) VIA45_1_2_58_58' \
	  $(ECO_REPORTS)/doctored/power_shapes.txt

# Spare cells of the ECO layout: the release's list and rules, with the pins that the plan moved held to the plan
eco-spares: $(ECO_GDS) $(RESULTS)/spares.tsv scripts/check_spares.py $(SPARE_KIT) $(ECO_PLAN)
	python3 scripts/check_spares.py $(ECO_DEF) --lef $(CELL_LEFS) --spares $(RESULTS)/spares.tsv --kit $(SPARE_KIT) \
	  --plan $(ECO_PLAN)

# Timing of the paths through the pins that the plan moved, at each corner: on the ECO layout, and on the release
# layout for the pins that exist there with their old connections
.PHONY: eco-paths
eco-paths: $(ECO_GDS) scripts/eco_paths.tcl $(ECO_PLAN)
	mkdir -p $(ECO_REPORTS)
	for corner in slow fast; do \
	  for layout in release eco; do \
	    results=$$(if [ $$layout = eco ]; then echo $(ECO_RESULTS); else echo $(RESULTS); fi); \
	    CORNER=$$corner LIBS="$$(if [ $$corner = slow ]; then echo $(SLOW_LIBS); else echo $(FAST_LIBS); fi)" \
	      LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$$results/6_final.def LAYOUT_SPEF=$$results/6_final.spef \
	      MODE_SDC=$(FUNC_SDC) ECO_PLAN=$(ECO_PLAN) $(PNR) scripts/eco_paths.tcl \
	      > $(ECO_REPORTS)/paths_$${layout}_$$corner.txt 2>&1 || exit 1; \
	  done; \
	done
	grep -h '^eco_paths' $(ECO_REPORTS)/paths_eco_slow.txt $(ECO_REPORTS)/paths_eco_fast.txt

# Every cell of the ECO layout against the release, name, master, place and orientation, standing in for the
# sign-off's cells_added figure (open, see the pending list). The doctored copy flips one spare gate, swaps a
# filler for a larger one and drops a tap cell, and the check must name all three.
.PHONY: eco-cells eco-cells-doctored
eco-cells: $(ECO_GDS) scripts/compare_cells.py
	python3 scripts/compare_cells.py $(FINAL_DEF) $(ECO_DEF)
eco-cells-doctored: $(ECO_GDS) scripts/compare_cells.py
	mkdir -p $(ECO_REPORTS)/doctored
	sed -e '/^    - spare_csr0_nand2_1 /s/ ) FS ;/ ) S ;/' -e 's/^\(    - FILLER_0_1014 \)DECAPx4_ASAP7_75t_L/\1DECAPx6_ASAP7_75t_L/' \
	  -e '0,/^    - TAP_/{/^    - TAP_/d}' -e 's/^COMPONENTS \([0-9]*\) ;/echo "COMPONENTS $$((\1 - 1)) ;"/e' $(ECO_DEF) \
	  > $(ECO_REPORTS)/doctored/cells.def
	python3 scripts/compare_cells.py $(FINAL_DEF) $(ECO_REPORTS)/doctored/cells.def > $(ECO_REPORTS)/doctored/cells.txt; \
	  status=$$?; cat $(ECO_REPORTS)/doctored/cells.txt; test $$status -ne 0 \
	  && grep -q 'FAIL spare_csr0_nand2_1 was' $(ECO_REPORTS)/doctored/cells.txt \
	  && grep -q 'FAIL FILLER_0_1014 was' $(ECO_REPORTS)/doctored/cells.txt \
	  && grep -q 'FAIL removed TAP_' $(ECO_REPORTS)/doctored/cells.txt

# GDS layers below M1 of the ECO layout against the release, cell by cell and placement by placement. The doctored
# copy moves one placed cell by a site, and the check must name it.
.PHONY: eco-base-layers eco-base-layers-doctored
eco-base-layers: $(ECO_GDS) scripts/compare_base_layers.py
	python3 scripts/compare_base_layers.py $(FINAL_GDS) $(ECO_GDS)
eco-base-layers-doctored: $(ECO_GDS) scripts/compare_base_layers.py
	mkdir -p $(ECO_REPORTS)/doctored
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  top = layout.top_cell(); nand = layout.cell("NAND2x1_ASAP7_75t_L").cell_index(); \
	  first = next(i for i in top.each_inst() if i.cell_index == nand); \
	  first.transform(db.Trans(db.Vector(54, 0))); layout.write(sys.argv[2])' \
	  $(ECO_GDS) $(ECO_REPORTS)/doctored/base_layers.gds
	python3 scripts/compare_base_layers.py $(FINAL_GDS) $(ECO_REPORTS)/doctored/base_layers.gds \
	  > $(ECO_REPORTS)/doctored/base_layers.txt; status=$$?; cat $(ECO_REPORTS)/doctored/base_layers.txt; \
	  test $$status -ne 0 && grep -q "FAIL placement lost ('NAND2x1_ASAP7_75t_L'" $(ECO_REPORTS)/doctored/base_layers.txt

# Release 1.3.1 bench: the vectors of the metal-only change (generated, committed in eco/cases/top), their update
# results against release 1.0, and the twelve runs on the patched copies
.PHONY: eco-vectors check-results-eco eco-bench
eco-vectors:
	python3 tests/cases/top/generate.py --eco

check-results-eco:
	python3 tests/cases/top/update_results.py --check --eco

eco-bench: eco-src
	python3 tests/run_bench.py --src $(ECO_SRC) --runs eco/design.json

# Register unit bench of release 1.3.1: a copy of tests/unit/registers with eco/unit_registers.patch, built against
# the patched axi_regs and core_csr at each MEM_TAPS and run on release 1.3's access vectors. The flip run must fail
# every run.
ECO_UNIT := $(ECO)/unit/registers
ECO_UNIT_PATCH := eco/unit_registers.patch
ECO_UNIT_FILES := $(wildcard tests/unit/registers/Makefile tests/unit/registers/*.sv tests/unit/registers/*.py)
ECO_UNIT_RUN = $(MAKE) --no-print-directory -j $(UNIT_JOBS) -C $(ECO_UNIT) JOBS=1 CASES=$(CURDIR)/tests/cases/registers

$(ECO_UNIT)/patched: $(ECO_UNIT_FILES) $(ECO_UNIT_PATCH)
	rm -rf $(ECO_UNIT)
	mkdir -p $(ECO_UNIT)
	cp $(ECO_UNIT_FILES) $(ECO_UNIT)/
	patch -s -p4 -d $(ECO_UNIT) --no-backup-if-mismatch < $(ECO_UNIT_PATCH)
	touch $@

.PHONY: eco-unit eco-unit-fault
eco-unit: $(ECO_SRC)/patched $(ECO_UNIT)/patched
	$(ECO_UNIT_RUN) test SOURCES="$(abspath $(ECO_SRC)/rtl/axi_regs.sv $(ECO_SRC)/rtl/core_csr.sv) tb_registers.sv"
	$(ECO_UNIT_RUN) flip SOURCES="$(abspath $(ECO_SRC)/rtl/axi_regs.sv $(ECO_SRC)/rtl/core_csr.sv) tb_registers.sv"

# The same bench on a copy of core_csr whose COMMIT_DROPPED is never set must fail every run
ECO_UNIT_FAULT := $(abspath $(ECO)/unit/fault)
eco-unit-fault: $(ECO_SRC)/patched $(ECO_UNIT)/patched
	rm -rf $(ECO_UNIT_FAULT)
	mkdir -p $(ECO_UNIT_FAULT)
	sed "s/^  assign commit_dropped = .*/  assign commit_dropped = 1'b0;/" $(ECO_SRC)/rtl/core_csr.sv \
	  > $(ECO_UNIT_FAULT)/core_csr.sv
	! cmp -s $(ECO_SRC)/rtl/core_csr.sv $(ECO_UNIT_FAULT)/core_csr.sv
	$(ECO_UNIT_RUN) test BUILD=$(ECO_UNIT_FAULT)/obj_dir \
	  SOURCES="$(abspath $(ECO_SRC)/rtl/axi_regs.sv) $(ECO_UNIT_FAULT)/core_csr.sv tb_registers.sv" \
	  > $(ECO_UNIT_FAULT)/runs.txt 2>&1; status=$$?; grep -e '^ok' -e '^FAIL' -e 'checks,' $(ECO_UNIT_FAULT)/runs.txt; \
	  test $$status -ne 0 && test $$(grep -c '^FAIL MEM_TAPS' $(ECO_UNIT_FAULT)/runs.txt) -eq 12 \
	  && ! grep -q '^ok' $(ECO_UNIT_FAULT)/runs.txt
