# Top layout settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/flow/floorplan.mk
PROJECT_BUILD ?= $(PROJECT_DIR)/build
TILE_VIEWS = $(PROJECT_BUILD)/mte_tile/layout

export DESIGN_NAME     = mte_top
export DESIGN_NICKNAME = mte_top
export PLATFORM        = asap7

# synthesis
export SYNTH_NETLIST_FILES ?= $(PROJECT_BUILD)/mte_top/synth/mte_top.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/mte_top.sdc
export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC

# corners, with the tile's timing views
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/mte_tile_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/mte_tile_fast.lib
export ADDITIONAL_LEFS  = $(TILE_VIEWS)/mte_tile.lef
export ADDITIONAL_LIBS  = $(TILE_VIEWS)/mte_tile_slow.lib
TILE_MERGE_GDS         ?= $(TILE_VIEWS)/mte_tile_macro.gds
export ADDITIONAL_GDS   = $(TILE_MERGE_GDS)

# M8 and M9 carry the grid, and the platform gives them no resistance
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/top/setRC.tcl

# floorplan; the flow needs a first outline, which the floorplan script replaces
export CORE_UTILIZATION   = 30
export TOP_UTILIZATION    = 0.65
export FOOTPRINT_TCL      = $(PROJECT_DIR)/flow/top/floorplan.tcl
export PIN_ORDER_FILE     = $(PROJECT_BUILD)/mte_top/pin_order.txt
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl

# The routed top of run release_build held 8,768.0 um2 of its own cells and taps against
# 6,446.5 um2 in the netlist with scan flops; the strip is sized for that growth
export TOP_ROUTED_GROWTH  = 1.36
export PDN_TCL            = $(PROJECT_DIR)/flow/top/pdn.tcl
export TILE_LANDING_FILE  = $(TILE_VIEWS)/landing_points.toml

# placement
export PLACE_DENSITY          = 0.70
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/top/scan_stitch.tcl
export SPARE_PLAN             = $(PROJECT_DIR)/flow/top/spares.txt

# clock tree
# One tree to the top's registers and the tiles' clock pins, balanced with each tile's internal
# latency from its timing view, then timing repair once the port budgets follow the tree
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/top/cts.tcl
export CTS_ARGS               = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                                -root_buf BUFx12f_ASAP7_75t_L -max_skew 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/top/post_cts.tcl
export CONSTRAINTS_SDC        = $(PROJECT_DIR)/constraints/mte_top.sdc
export HOLD_SLACK_MARGIN      = 10

# routing
# The global route hook runs the func repair in place of the flow's own, so that hold repair can
# take the platform's delay cells
export POST_GLOBAL_ROUTE_TCL   = $(PROJECT_DIR)/flow/top/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export MIN_ROUTING_LAYER       = M2
export MIN_CLK_ROUTING_LAYER   = M4
export MAX_ROUTING_LAYER       = M7
