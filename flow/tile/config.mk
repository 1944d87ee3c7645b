# Tile layout settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/flow/floorplan.mk
PROJECT_BUILD ?= $(PROJECT_DIR)/build

export DESIGN_NAME     = mte_tile
export DESIGN_NICKNAME = mte_tile
export PLATFORM        = asap7

# synthesis
export SYNTH_NETLIST_FILES ?= $(PROJECT_BUILD)/mte_tile/synth/mte_tile.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/mte_tile.sdc
export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC

# corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# the typical corner serves the tile's timing view alone
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# floorplan
# The flow needs a first outline, which the floorplan script replaces
export CORE_UTILIZATION   = 68
export FOOTPRINT_TCL      = $(PROJECT_DIR)/flow/tile/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export PDN_TCL            = $(PROJECT_DIR)/flow/tile/pdn.tcl
export POST_PDN_TCL       = $(PROJECT_DIR)/flow/tile/landing.tcl

# placement
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SPARE_PLAN             = $(PROJECT_DIR)/flow/tile/spares.txt

# clock tree
# A tree of LVT buffers, with the router's own bound on skew across gated and
# free registers, then timing repair once the port budgets follow the tree
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/tile/cts.tcl
export CTS_ARGS               = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                                -root_buf BUFx12f_ASAP7_75t_L $(PNR_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/tile/post_cts.tcl
export CONSTRAINTS_SDC        = $(PROJECT_DIR)/constraints/mte_tile.sdc

# Keep some hold slack in hand, since flat timing of the top reads hold
# inside a tile a few ps worse than the tile alone
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 6

# routing
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5
