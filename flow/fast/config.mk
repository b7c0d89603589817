# titmouse_dpd_fast: the release's flow settings at 1.152 GHz, with the grade's design, netlist, outline and
# constraints

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export DESIGN_NAME = titmouse_dpd_fast
export DESIGN_NICKNAME = titmouse_dpd_fast
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/fast/flow/synth/titmouse_dpd_fast.v
export SDC_FILE = $(PROJECT_DIR)/constraints/fast/flow.sdc
export LAYOUT_SDC = $(PROJECT_DIR)/constraints/fast/flow.sdc

# Outline, derived from the grade's synthesis until it is frozen in flow/fast/outline.mk
ifneq ($(wildcard $(PROJECT_DIR)/flow/fast/outline.mk),)
include $(PROJECT_DIR)/flow/fast/outline.mk
else
include $(PROJECT_DIR)/build/fast/flow/outline.mk
endif
