# The team's tools and their options, for the project's Makefile

THREADS := 8

# Synthesis: gatesyn, with tools/synth.tcl reading the SYNTH_* variables
SYNTH_TOOL := gatesyn
SYNTH_EFFORT := medium
define synthesize
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_TOP="$(TOP)" SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SOURCES="$(SOURCES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_NETLIST=$(1) SYNTH_STAGES=$(dir $(1))stages \
	$(SYNTH_TOOL) --run-record $(1).record.json tools/synth.tcl > $(1).log 2>&1 || (tail -30 $(1).log; false)
endef

# Place and route: laypnr, which runs the OpenROAD flow scripts and the project's OpenROAD Tcl
PNR_TOOL := /usr/local/bin/laypnr
PNR := $(PNR_TOOL) -exit -no_init -threads $(THREADS)
ORFS_TOOL_VARIABLES := OPENROAD_EXE=$(PNR_TOOL)

# Hold repair of the two-tap derivative and the speed grade: laypnr's repair pads only the ends that miss the hold
# margin and stops at the margin, where its default goes on past the margin and pads ends that meet it
# (flow/cts_post.tcl adds REPAIR_TIMING_ARGS to the flow's repair after the tree, flow/grt_pre.tcl to the
# derivative's after global route, and flow/grt_repair.tcl uses them in the grade's repair after global route)
ifneq ($(filter titmouse_dpd_taps2 titmouse_dpd_fast,$(TOP)),)
export REPAIR_TIMING_ARGS := -hold_beyond 0 -hold_missed_only
endif

# Simulation: Poppy
SIM_TOOL := poppy

# Equivalence: eqcheck against a reference that gatesyn writes from the RTL. The proof of the placed netlist took
# 36 and 72 min on 8 threads in two CI runs alone on the machine, and 59 min on 14, so it keeps 8.
EQUIV_TOOL := eqcheck
define prove_equal
	tools/equiv.sh $(1) $(2) $(3) $(4) "$(TOP)" "$(SLOW_LIBS)" "$(SOURCES)" $(THREADS) $(EQUIV_FREED)
endef
