# Release 1.3.1's netlist as it is, on release 1.3's outline, at the grade's clocks and port budgets: the
# measurement that the grade's plan starts from

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/fast_measure/flow/synth/titmouse_dpd.v
export SDC_FILE = $(PROJECT_DIR)/constraints/fast/flow.sdc
export LAYOUT_SDC = $(PROJECT_DIR)/constraints/fast/flow.sdc
