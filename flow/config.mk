# titmouse_dpd on OpenROAD-flow-scripts, asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = asap7
export DESIGN_NAME = titmouse_dpd
export DESIGN_NICKNAME = titmouse_dpd

# Synthesis
# The netlist comes from the project's own synthesis step (make synth); the flow only reads it.
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow/synth/titmouse_dpd.v
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT RVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan
# The outline is derived from the first synthesized netlist by scripts/outline.py; once frozen it is
# committed as flow/outline.mk, which then wins over the derived one.
ifneq ($(wildcard $(PROJECT_DIR)/flow/outline.mk),)
include $(PROJECT_DIR)/flow/outline.mk
else
include $(PROJECT_DIR)/build/flow/outline.mk
endif
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/revision_ties.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Predistorter region, as fractions of the core from its west and south edges (flow/regions.tcl). The power
# grid's denser straps cover the same rectangle.
export PREDISTORTER_WEST = 0.5
export PREDISTORTER_SOUTH = 0.15

# Power grid
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Placement
# At 0.55 global routing of release 1.3 left 2 gcell edges one track over near u_pd.u_bank, where the spare
# clusters stand as fixed cells at the units' centres. 0.54 spreads the cells there enough.
export PLACE_DENSITY = 0.54
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/place_regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/spares_scan.tcl
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks

# Corners
# Repairs see the slow and the fast corner together, so that hold is padded where sign-off finds it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# Clock tree
# Timing repair waits until the constraints are read again with the tree built (cts_post.tcl).
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC = $(PROJECT_DIR)/constraints/flow.sdc

# Final layout
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_pre.tcl
