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

# Repair
# Hold at FF sets the padding on the input ports, and the RVT buffers that repair would pick cost about 2.5 ps
# of the SS window for each ps at FF, so repair takes no RVT buffers and stops at its margin (the tools'
# settings). After global route the stage's own repair is replaced by flow/grt_repair.tcl, which repairs with
# the same options and then pads ends inside the block to 14 ps, keeping the input ports' paths.
export REPAIR_DONT_USE = BUFx*_ASAP7_75t_R
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_repair.tcl
export GRT_HOLD_MARGIN = 14
export HOLD_KEEP_PORTS = rf_rx_* sym_*
