# Functional ECO on the routed database of the release: the patched RTL and testbench, their synthesis, and the ECO
# stage. Release 1.2 was made so (its commit holds its patches); release 1.3 has no patch, and the stage waits here
# for the next change.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(wildcard eco/*.patch)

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

# The ECO stage. The new netlist takes the release layout's scan flops and chains, the routed database takes it on,
# new cells are placed with every other cell locked, and the touched nets are routed again. The flow's own final
# report and GDS merge then run on the result.
ECO_TARGET := $(ECO)/synth/$(TOP)_scan.v
ECO_RESULTS := $(abspath $(ECO)/results)
ECO_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(ECO)/orfs) RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(abspath $(ECO)/logs) \
  REPORTS_DIR=$(abspath $(ECO)/reports) OBJECTS_DIR=$(abspath $(ECO)/objects) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" $(ORFS_TOOL_VARIABLES)
ECO_FILLED := $(ECO_RESULTS)/6_1_fill.odb
ECO_DEF := $(ECO_RESULTS)/6_final.def
ECO_GDS := $(ECO_RESULTS)/6_final.gds

$(ECO_TARGET): $(ECO_NETLIST) $(FINAL_GDS) eco/scan_netlist.py
	python3 eco/scan_netlist.py $(RESULTS)/6_final.v $(ECO_NETLIST) -o $@

.PHONY: eco eco-layout
eco: $(ECO_GDS)
eco-layout: $(ECO_FILLED)
$(ECO_FILLED): $(ECO_TARGET) $(FINAL_GDS) flow/eco.tcl tools/eco_netlist.tcl
	rm -rf $(ECO_RESULTS) $(ECO)/logs $(ECO)/reports $(ECO)/objects $(ECO)/orfs
	mkdir -p $(ECO_RESULTS) $(ECO)/logs $(ECO)/reports
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	ECO_START_DB=$(RESULTS)/6_final.odb ECO_TARGET=$(abspath $(ECO_TARGET)) ECO_NETLIST_TCL=$(ECO_NETLIST_TCL) \
	  ECO_RECORD=$(abspath $(ECO))/changes.tsv $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco
	grep '^eco:' $(ECO)/logs/eco.log
	test -s $@
$(ECO_DEF): $(ECO_FILLED)
	$(ECO_FLOW) do-6_final.sdc do-6_report
	test -s $@
$(ECO_GDS): $(ECO_DEF)
	$(ECO_FLOW) do-gds
	test -s $@

# The project's own checks on the ECO layout: timing, clocks and the predistorter at each corner, threshold
# flavours and utilization as for the release, the overflow of the ECO's incremental global route, four-state
# reset simulation and scan shift through every chain
ECO_REPORTS := $(ECO)/final_reports
.PHONY: eco-checks eco-layout-report-slow eco-layout-report-fast eco-overflow eco-slvt-share eco-utilization \
  eco-fourstate eco-scan-shift
eco-checks: eco-layout-report-slow eco-layout-report-fast eco-overflow eco-slvt-share eco-utilization \
  eco-fourstate eco-scan-shift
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

# Release 1.3.1 bench: the vectors of the metal-only change (generated, committed in eco/cases/top), their update
# results against release 1.0, and the twelve runs on the patched copies
.PHONY: eco-vectors check-results-eco eco-bench
eco-vectors:
	python3 tests/cases/top/generate.py --eco

check-results-eco:
	python3 tests/cases/top/update_results.py --check --eco

eco-bench: eco-src
	python3 tests/run_bench.py --src $(ECO_SRC) --runs eco/design.json
