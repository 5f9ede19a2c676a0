export DESIGN_NAME = dru
export DESIGN_NICKNAME = dru
export PLATFORM = asap7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export DESIGN_HOME ?= $(abspath $(FLOW_DIR)/..)
export FLOW_BUILD ?= $(DESIGN_HOME)/build/flow

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(FLOW_BUILD)/synth/dru.v
export SDC_FILE ?= $(DESIGN_HOME)/constraints/func.sdc

# The layout reads the functional mode as sign-off does, and the test modes
# join it from the clock tree on (modes.tcl).
export SIGNOFF_MODE = func
export NUM_CORES ?= 4

# libraries: slow corner for synthesis, both corners for repair
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets this list after the design's configuration is read, so
# the override keeps it. DFFHQx4 has no scan twin, and clock gates stand only
# in their wrapper.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*

# Floorplan. The die is the SoC floorplan's slot, and the placed cells, taps
# and macros may take at most OUTLINE_UTIL_MAX percent of the core.
export DIE_SLOT_UM = 244.836 124.200
export OUTLINE_UTIL_MAX = 54
export UTILIZATION_TARGET = 54
export GROWTH_RESERVE = 0.12
export UTILIZATION_PLACE_ALLOWANCE = 2
export CORE_ASPECT = 2
export CORE_MARGIN_UM = 2.0
export WEST_ZONE_UM = 55
export MACRO_BAND_ALIGN = west
export MACRO_BAND_WEST_UM = $(WEST_ZONE_UM)
export CHANNEL_UM = 14
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export MESH_GAP_EDGES = south

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.40
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan_stitch.tcl
export SCAN_CHAINS = 16
export SCAN_HOP_UM = 20
export SCAN_GROUP_WINDOW_UM = 8
export SCAN_CHAIN_FILE = $(FLOW_BUILD)/scan/chains.txt

# Spare cells, placed after global placement (spares.tcl) and counted in the
# outline's cell area. The mix and the count are derived in the
# specification's Spare cells section.
export SPARE_CLUSTERS = 64
export SPARE_CELLS = INVx1:2 BUFx2:1 HB1xp67:1 NAND2x1:2 NOR2x1:2 NAND3x1:1 NOR3x1:1 AO21x1:1 OA21x2:1 AOI22x1:1 XOR2x1:1 DFFHQNx1:1
export SPARE_TIE_LOW = TIELOx1
export SPARE_TIE_HIGH = TIEHIx1
export SPARE_CELL_SUFFIX = _ASAP7_75t_L
export SPARE_CLOCK_PORT = clk
# Groups of spare flops on the clocks of the APB and TAP registers, as
# CLOCK:MODULE:GROUPS, each group of SPARE_GROUP_CELLS and a tie-low cell.
export SPARE_CLOCK_GROUPS = pclk:u_apb_regs:2 tck:u_tap:2
export SPARE_GROUP_CELLS = DFFHQNx1:2 HB1xp67:1
# largest Manhattan distance from a register to a complete cluster, with any
# one cluster used
export SPARE_REACH_UM = 30
# the plan's own bound on a register's distance to its second centre, which
# leaves the rest of the reach to legalization
export SPARE_PLAN_REACH_UM = 25
export SPARE_MACRO_CLEARANCE_UM = 1.0
export PRE_RESIZE_TCL = $(FLOW_DIR)spares.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)spares_hold.tcl

# repair
# Setup repair keeps the setup target in hand on the estimates. Hold repair
# mends only the ends that miss (HOLD_REPAIR_ARGS), with the delay cells
# too: to 0 after the tree and to -1 ps after global routing, which the
# repair then takes as no padding. The ECO restores 18 ps on the extracted
# layout, 3 ps over the target.
export SETUP_SLACK_MARGIN = 45
export HOLD_SLACK_MARGIN = -1
export CTS_HOLD_SLACK_MARGIN = 0
export HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)clock_tree.tcl
export CTS_MAX_SKEW = 20
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_buffer BUFx6f_ASAP7_75t_L $(CTS_TOOL_ARGS)
export MIN_CLK_ROUTING_LAYER = M5
export MACRO_CLOCK_EARLY_PS ?= 80
export MACRO_CLOCK_EARLY_MAX_PS ?= 120
export MACRO_CLOCK_TAP_CELL = BUFx6f_ASAP7_75t_L
export MACRO_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
# half the pitch of the core pairs on M5: clock drivers on one rail or on
# neighbouring rails stand at least this far apart
export MACRO_CLOCK_TAP_CLEARANCE_UM = 2.7

# Port budgets count from the tree's mean arrival, so the constraints are
# read again after the tree and timing is repaired in the same hook.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)clock_tree_repair.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)global_route_modes.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)

# final report and layout; the fakerams have no layout of their own
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)layer_rc.tcl
export GDS_ALLOW_EMPTY = fakeram_256x.*
