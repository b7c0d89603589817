# titmouse_dpd_taps2: the release's flow settings, with the derivative's design, netlist, outline and floorplan

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export DESIGN_NAME = titmouse_dpd_taps2
export DESIGN_NICKNAME = titmouse_dpd_taps2
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/taps2/flow/synth/titmouse_dpd_taps2.v

# Outline, derived from the derivative's first synthesis until it is frozen in flow/taps2/outline.mk
ifneq ($(wildcard $(PROJECT_DIR)/flow/taps2/outline.mk),)
include $(PROJECT_DIR)/flow/taps2/outline.mk
else
include $(PROJECT_DIR)/build/taps2/flow/outline.mk
endif

# Predistorter region. At two taps the predistorter's cells (4,106 um2 synthesized) fill the release's fractions
# of this core to 55.8%, and the region was 63% full once routed. With release 1.5's update engine one gcell edge
# inside it stayed one track over global route's capacity. The region now reaches further south (0.10 of the core
# instead of 0.15), which gives it 15% more area and took the overflow to none.
export PREDISTORTER_WEST = 0.5
export PREDISTORTER_SOUTH = 0.10

# Placement
# At 0.54 global routing of release 1.7 left one gcell edge one track over at (70, 108) um, where the AXI read-data
# bus runs west to its pins across the update engine's basis unit. 0.53 spreads the cells there.
export PLACE_DENSITY = 0.53

# RF receive inputs
# Hold at FF sets their padding, and the RVT buffers that repair picks are about 2.5 times slower at SS than at
# FF, so each ps of FF hold cost 2.5 ps of the SS window (151 to 200 ps in release 1.4). LVT buffers cost about
# 2.1. The repair's options that stop it at the hold margin come from the tools' settings.
export REPAIR_DONT_USE = BUFx*_ASAP7_75t_R
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_pre.tcl

# Hold inside the block
# Repair that stops at the 10 ps margin left scan-in paths of the update engine at +3.3 ps of hold at FF in
# sign-off, since detailed routing took up to 8 ps off them after global route. A second pass after global route
# pads ends inside the block to 14 ps and leaves the RF receive paths as the first pass padded them.
export GRT_HOLD_MARGIN = 14
export HOLD_KEEP_PORTS = rf_rx_*
