# ==============================================================================
# config.mk   Stock-flow settings of the slice partition
# ==============================================================================

SLICE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT    := $(abspath $(SLICE_FLOW)/../..)

export DESIGN_NAME     = osd_slice
export DESIGN_NICKNAME = osd_slice
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

BUILD ?= $(PROJECT)/build
export SYNTH_NETLIST_FILES ?= $(BUILD)/osd_slice/synth/osd_slice.v
export SDC_FILE            ?= $(SLICE_FLOW)/osd_slice.sdc

export ASAP7_USE_VT   = RVT LVT SLVT
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Slow corner for setup, fast corner for hold
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The core of 2,487 sites by 366 rows (13,271 um2) holds the routed slice at
# 54% in cells and macros (floorplan document, section 1). It sits 4 sites and
# one row inside the die, so that no rail end touches the edge and becomes a
# pin.
export DIE_AREA  = 0 0 134.73 99.36
export CORE_AREA = 0.216 0.27 134.514 99.09

export FOOTPRINT_TCL       = $(SLICE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(SLICE_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export TAPCELL_TCL         = $(SLICE_FLOW)/tapcell.tcl
export PDN_TCL             = $(SLICE_FLOW)/pdn.tcl

export MACRO_PLACE_HALO    = 1.0 1.0
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 0.54

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(SLICE_FLOW)/port_buffers.tcl
export POST_DETAIL_PLACE_TCL         = $(SLICE_FLOW)/ci_check.tcl

# The stock flow drops SDC_FILE after the floorplan, so the gate gets its own.
export GATE_SDC_FILE = $(SDC_FILE)
export SCAN_CHAINS       = 5
export SCAN_DESCRIPTION ?= $(BUILD)/osd_slice/scan/osd_slice_scan.json

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# SLVT buffers keep the insertion delay inside the slice's 200 ps budget. The
# tree holds about 1 % of the cells, well inside the SLVT limit.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL

export PRE_CTS_TCL  = $(SLICE_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/cts_finish.tcl

# Timing is repaired in the hook, after the SDC is read again with the tree
# built, because the port budgets count from the mean clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC_FILE         = $(SDC_FILE)

# Hold margin in ps, for the few ps that flat timing reads worse than the
# slice alone
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
