# Goldfield-ACL top

export DESIGN_NAME = goldfield_acl
export DESIGN_NICKNAME = goldfield_acl
export PLATFORM = asap7

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

# Constraints
# The stock flow unsets SDC_FILE in later stages, so hooks that read the file again take LEVEL_SDC.
export SDC_FILE = $(PROJECT_DIR)/constraints/goldfield_acl_func.sdc
export LEVEL_SDC = $(SDC_FILE)

# Slice views
# The slice abstract and its timing views come from the slice flow, one view for each corner.
SLICE_LEF ?= $(PROJECT_DIR)/build/acl_slice/views/acl_slice.lef
SLICE_GDS ?= $(PROJECT_DIR)/build/acl_slice/results/asap7/acl_slice/base/6_final.gds
SLICE_LIB_SLOW ?= $(PROJECT_DIR)/build/acl_slice/views/acl_slice_slow.lib
SLICE_LIB_FAST ?= $(PROJECT_DIR)/build/acl_slice/views/acl_slice_fast.lib
export ADDITIONAL_LEFS += $(SLICE_LEF)

# Libraries and corners
# LVT comes first, so flops and clock buffers are LVT, and repair takes RVT or SLVT by slack.
export ASAP7_USE_VT = LVT RVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST)
export ADDITIONAL_LIBS = $(SLICE_LIB_SLOW)
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl

# Floorplan
# The die follows the slice outline, with the channel, spine, strip and margins set in outline.tcl.
export DIE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(SLICE_LEF))
export CORE_AREA = $(DIE_AREA)
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/slices.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/regions.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# Scan
# Flops become scan flops after the floorplan and are stitched by location after global placement, with
# pipeline flops beside the scan ports, and scan_en gets a tree of its own. The reset synchronizers stay plain
# flops.
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export SCAN_EXCLUDE = u_reset_sync_*
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export SCAN_PIPE_SPACING = 350
export SCAN_CHAIN_REPORT = $(WORK_HOME)/scan_chains.txt
export SCAN_EN_PITCH = 75
# Each branch of the scan enable tree drives at most 16 flops. With 24, one branch's BUFx4f drove 79 fF at SS,
# 54 fF of it wire, and sign-off's timer read a slew of 337 ps at its far loads against the 320 ps limit, where the
# flow's timer read 179 ps (release 1.3 run, u_spine.cmp_src_prefix[7]/SE); the repair on global routes had split
# such nets up to release 1.2.
export SCAN_EN_GROUP = 16

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/grid.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# Setup is repaired right after detailed placement, so that 3_place.odb, which the clock tree step reads,
# holds the repaired netlist.
export PLACE_DENSITY = 0.45
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/repair_place.tcl
export PLACE_MAX_WIRE = 300


# Clock tree
# htree.tcl builds the core clock's H-tree from the floorplan and hangs the top's registers off its nodes on
# branches that the tree builder fills. After the tree, htree_balance.tcl delays each branch to the slices' mean
# register arrival, read from the routed slice's report, and timing is repaired with the constraints read again.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/htree.tcl
export HTREE_CLOCK = clk
export HTREE_SLICE_PATTERN = u_slice_*
# Each node drives about 145 um of wire, which sets most of its delay. BUFx24 nodes made the taps 23 ps later than
# BUFx16f at the tree step (run top-route-1). The router draws a wide rule at the least width and without its
# spacing, and sign-off's extraction then found 40 to 55% of each segment's capacitance in coupling, more on the
# busy west half (release 1.0). The tree's rule is therefore the least width at three times the spacing.
export HTREE_NODE_CELL = BUFx16f_ASAP7_75t_SL
export HTREE_WIDTH = 1
export HTREE_SPACING = 3
export HTREE_TAP_CELL = BUFx12f_ASAP7_75t_SL
export HTREE_BRANCH_CELL = BUFx12f_ASAP7_75t_SL
export HTREE_OTHER_CLOCKS = ahb_hclk
# The sequencer port registers hang off a branch of the tree that runs from the spine centre down to the south
# strip, and their branch aims at the mean of every other register of the top, which the port budgets count from.
export HTREE_STRIP_INPUTS = seq_hdr_* seq_bubble_grant
export HTREE_STRIP_OUTPUTS = seq_res_* seq_bubble_req
export HTREE_STRIP_HEIGHT = 14
# The strip's branch runs down beside the trunk, offset so that the two do not share one column of routing cells.
# Sharing it, the trunk's upper half was pushed down onto 131 um of M5 (release 1.0). The middle channel's rows
# are 9.8 um wide, and both branches' buffers stand in them.
export HTREE_STRIP_OFFSET = 3.5
export HTREE_PORT_NODE = strip
# Every branch that clocks a port register (the strip, and the branches of the scan pipeline flops) is delayed by
# LVT cells. On RVT cells the strip stood 36 ps late of the mean at SS and 9 ps early at FF on sign-off's
# extraction, and the scan pipeline flops on SLVT cells 38 ps late at FF (run top-check-13); on LVT cells a branch
# can be moved both ways after routing by a swap of flavor, which needs no new wire (eco_clock.tcl).
export HTREE_PORT_DELAY_CELL = BUFx4_ASAP7_75t_L
export HTREE_PORT_DELAY_STEP_SLOW = 40
export HTREE_PORT_DELAY_STEP_FAST = 24
# A group of registers behind a gate with more loads than this gets a clock buffer as the last cell of its chain
export HTREE_SKEW_DRIVER_LOADS = 24
export HTREE_SKEW_DRIVER_CELL = BUFx8_ASAP7_75t_SL
export HTREE_CTS_ARGS = -max_skew 20 -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/repair_cts.tcl
export FLOW_SDC := $(SDC_FILE)
export CLOCK_BRANCH_TCL = $(TOP_FLOW_DIR)/htree_balance.tcl
export SLICE_CLOCK_REPORT ?= $(PROJECT_DIR)/build/acl_slice/reports/asap7/acl_slice/base/route_summary.txt
export HTREE_SLICE_CORNERS = slow:WC fast:BC
# A chain of delay cells slows by 1.65 (SLVT) to 1.73 (LVT) times from FF to SS, the slices by about 1.4, so a
# branch cannot meet the slices' mean at both corners, and the estimate that the tree step reads differs from
# sign-off's extraction. Aimed at the slices' mean at SS and 24 ps later at FF, the top's registers came out 45 ps
# late at SS on sign-off's extraction and the latest at 697.5 ps against 650 (run top-route-15); aimed 40 ps early
# at SS and 10 ps early at FF, they came out 28 ps early at SS and 26 ps at FF (run top-route-18). The aim is set
# between the two, for the top's registers near the slices' mean at SS and about 10 ps early at FF.
export HTREE_TARGET_OFFSETS = -15 5
export HTREE_DELAY_CELL = BUFx4_ASAP7_75t_SL
export HTREE_DELAY_STEP_SLOW = 36
export HTREE_DELAY_STEP_FAST = 22
export HTREE_MAX_DELAYS = 24
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Routing
# The tree's upper nets go on M6 and M7 above the spine and the middle channel. M6 is the slices' top layer, so
# over a slice only M7 is free to the top.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
# No repair on the global routes. Their estimate put the stations' paths into the slices 194 ps short at SS, once
# its own repair had buffered 1,585 nets over the slices for their edges, and the repair then resized 5,164 cells,
# 1,784 of them to a faster flavor: the top went from 23.2% SLVT after the tree to 31.8%, with 2,467 cells more,
# while those cells kept 50 to 150 ps of setup at SS on sign-off's parasitics (release 1.2). The routed repair
# (repair_route.tcl) times extracted wires and repairs what they show.
export SKIP_INCREMENTAL_REPAIR = 1
export CLOCK_LAYERS = M6-M7
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/repair_route.tcl
export ROUTED_SETUP_MARGIN = 5
export ROUTED_HOLD_MARGIN = 5

# Final layout
# The slices' routed GDS is merged into the top's.
export ADDITIONAL_GDS = $(SLICE_GDS)
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl

# Stage reports
# The top holds no SRAM, and the H-tree report follows each stage's own report.
export REPORT_MACRO_MASTERS = fakeram*
export STAGE_REPORT_TCL = $(TOP_FLOW_DIR)/htree_report.tcl

# Port register balance on global routes
# port_balance.tcl delays the branches of the core clock's port registers, the sequencer strip and the scan
# pipeline flops at the scan ports, to the mean of every register, read on global routes after the repairs.
export PORT_BALANCE_INPUTS = seq_hdr_* seq_bubble_grant scan_in*
export PORT_BALANCE_OUTPUTS = seq_res_* seq_bubble_req scan_out*
export PORT_BALANCE_MAX_DELAYS = 6

# ECO on sign-off's parasitics (eco_clock.tcl, eco_ports.tcl, eco_plan.py, eco_apply.tcl)
# At most ECO_PORT_CELLS cells of each core-clock input are given a choice of flavor.
export ECO_PORT_INPUTS = seq_hdr_* seq_bubble_grant scan_in*
export ECO_PORT_CELLS = 4
export ECO_KIT_LIBS = $(PLATFORM_DIR)/lib/NLDM
