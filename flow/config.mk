# ============================================================================
# config.mk
# Layout flow settings of tof_depth
# ============================================================================

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

export DESIGN_NAME         = tof_depth
export PLATFORM            = asap7
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/flow/synth/tof_depth.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/tof_depth_flow.sdc

export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# A 2:1 die, long edge north, sized for 54% utilization of the cells and
# SRAMs of the first synthesis over the core. The core keeps 40 sites and 8
# rows of margin inside the die. The derivation is in the run record
# "Outline from synthesis".
export DIE_AREA  = 0 0 238.680 119.340
export CORE_AREA = 2.160 2.160 236.520 117.180

export PRE_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/dont_use.tcl
export FOOTPRINT_TCL      = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_insert.tcl
export MACRO_PLACE_HALO   = 2 2
export TAPCELL_TCL        = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL            = $(FLOW_SCRIPTS)/power_grid.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL     = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PLACE_DENSITY                     = 0.60
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(FLOW_SCRIPTS)/dont_use.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree's settings stand in clock_tree.mk, which the tree stage's stamp
# reads, so that a change of tree redoes the layout from the tree on and not
# from the floorplan.
include $(FLOW_SCRIPTS)/clock_tree.mk

# Hold is repaired at both corners, 5 ps past the limit. Sign-off read hold
# at FF 1.0 ps worse than the flow's own estimate on the routed layout of
# record 012.
export HOLD_SLACK_MARGIN = 5

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/fill.tcl
