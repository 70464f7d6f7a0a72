# ==============================================================================
# config.mk   Stock-flow settings of the top level
# ==============================================================================

TOP_FLOW   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT    := $(abspath $(TOP_FLOW)/../..)
SLICE_FLOW := $(PROJECT)/flow/osd_slice

export DESIGN_NAME     = osd_top
export DESIGN_NICKNAME = osd_top
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

BUILD ?= $(PROJECT)/build
export SYNTH_NETLIST_FILES ?= $(BUILD)/osd_top/synth/osd_top.v
export SDC_FILE            ?= $(TOP_FLOW)/osd_top.sdc

# The slice is read as a macro: its abstract LEF and a timing view a corner
SLICE_VIEWS ?= $(BUILD)/osd_slice/views
MEMORIES     = fakeram7_2048x39 fakeram7_256x32 fakeram7_64x21

export ASAP7_USE_VT    = RVT LVT SLVT
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef) \
                         $(SLICE_VIEWS)/osd_slice.lef
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(memory).lib)
export GDS_ALLOW_EMPTY = fake.*

# The routed slice is merged into the top's GDS
SLICE_FINAL ?= $(BUILD)/osd_slice/final
export ADDITIONAL_GDS = $(SLICE_FINAL)/osd_slice.gds

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/osd_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/osd_slice_fast.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Two slices and the 73.386 um spine across, two slices with the south and
# west channels up (1.58 to 1). The spine makes each slice centre line lie
# 4 um from a bump column. The core of 6,349 sites by 804 rows sits 4 sites
# and one row inside the die.
export DIE_AREA  = 0 0 343.278 217.62
export CORE_AREA = 0.216 0.27 343.062 217.35

export FOOTPRINT_TCL       = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(SLICE_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export TAPCELL_TCL         = $(SLICE_FLOW)/tapcell.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW)/pdn_trim.tcl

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

export SCAN_CHAINS       = 4
export SCAN_DESCRIPTION ?= $(BUILD)/osd_top/scan/osd_top_scan.json

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL

# The trunk and the H-tree to the slices are built by hand, and the tree
# builder grows only the register tree below them.
export PRE_CTS_TCL  = $(TOP_FLOW)/clock_trunk.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/cts_finish.tcl

export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC_FILE         = $(SDC_FILE)

export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# Timing repair keeps every buffer. At 1 GHz it removed the buffer behind
# bp_valid, and sign-off asks for a buffer at every port.
export SKIP_BUFFER_REMOVAL = 1

# ------------------------------------------------------------------------------
# Routing and reports
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
