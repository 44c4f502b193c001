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
export SCAN_EN_PITCH = 150
export SCAN_EN_GROUP = 24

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
