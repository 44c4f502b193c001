# Match slice layout settings

SLICE_DIR   := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(SLICE_DIR)/../..)
COMMON_DIR  := $(PROJECT_DIR)/flow/common
SLOTS       := $(shell sed -n 's/.*int SLOTS = \([0-9]*\);.*/\1/p' $(PROJECT_DIR)/rtl/acl_pkg.sv)

# Design
export DESIGN_NAME     = acl_slice
export DESIGN_NICKNAME = acl_slice
export PLATFORM        = asap7
export SDC_FILE        = $(PROJECT_DIR)/constraints/acl_slice_func.sdc

# Libraries and corners, setup at SS and hold at SS and FF
export ASAP7_USE_VT    = LVT RVT SLVT
export SRAM_MASTER     = fakeram_256x$(SLOTS)
export REPORT_MACRO_MASTERS = $(SRAM_MASTER)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MASTER).lib
export CORNER          = WC
export CORNERS         = WC BC
export WC_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Typical corner, used only for the typical timing view of the slice
export TC_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Flops stay LVT and keep a scan twin. The platform sets this list after this
# file is read, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# Outline from the measured cell area
export TARGET_UTILIZATION = 63
export OUTLINE_FILE       = $(WORK_HOME)/outline.mk
-include $(OUTLINE_FILE)
export PRE_FLOORPLAN_TCL  = $(COMMON_DIR)/dont_use.tcl
export FOOTPRINT_TCL      = $(SLICE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl

# SRAM rows. Chunk c of every table shares one write word and one read-word
# merge in the update engine, so rule chunk c stands in one pair with source
# chunk c (upper row) or destination chunk c (lower row), and destination
# chunk c stands near source chunk c. With the rule chunks in a block of
# their own, about 1,260 write-data and read-data nets ran across the upper
# row on M6, the only free horizontal layer over the SRAMs. The 8.1 um
# channel (150 sites) keeps the slice near 275 um wide, as the top's outline
# assumes; row pieces left in it still take end caps. The placer is kept
# out of the 40 um at the read-data end of each channel.
export SRAM_NAME_PATTERN   = u_(src|dst|rule)_sram_([0-9]+)
export SRAM_UPPER_ROW      = src:0 rule:0 src:1 rule:1 src:2 rule:2 src:3 rule:3 src:5 src:6 src:4 rule:4 src:7
export SRAM_LOWER_ROW      = dst:0 rule:8 dst:1 rule:9 dst:2 dst:3 dst:5 rule:5 rule:6 dst:6 rule:7 dst:7 dst:4
export SRAM_CHANNEL        = 8.1
export SRAM_CHANNEL_KEEPOUT = 40
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl

# Taps, with rows kept 1.08 um clear of each SRAM
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAP_DISTANCE      = 25
export TAPCELL_TCL       = $(SLICE_DIR)/tapcell.tcl

# Power grid. M6 straps stand 21.6 um apart, because M6 is the only
# horizontal layer over the SRAMs and a 10.8 um pitch crowded it. The M5
# straps stand 2.7 um apart, because each feeds the rails through a stack
# of single-cut vias, and at 5.4 um the SRAM clock leaves at the channel
# ends drew 10.2 mV through one stack (run slice-signoff-2).
export PDN_TCL           = $(SLICE_DIR)/pdn.tcl
export GRID_M5_WIDTH     = 0.12
export GRID_M5_SPACING   = 0.072
export GRID_M5_PITCH     = 2.7
export GRID_M5_OFFSET    = 1.2
export GRID_M6_WIDTH     = 0.288
export GRID_M6_SPACING   = 0.096
export GRID_M6_PITCH     = 21.6
export GRID_M6_OFFSET    = 2.7
export GRID_M6_EXTRA_OFFSETS = 229.5 246.6
export POST_PDN_TCL      = $(COMMON_DIR)/write_floorplan.tcl
export FLOORPLAN_OUT_DEF = $(WORK_HOME)/$(DESIGN_NAME)_floorplan.def

# Placement. The logic fills 22% of the free area; at a density of 0.70 it
# was packed into the middle third of the band, which global routing
# could not serve.
export PLACE_DENSITY         = 0.33
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/repair_place.tcl
export PLACE_MAX_WIRE        = 120

# Scan chains, stitched after global placement
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_GROUPS           = clk:0,1,2,3
export SCAN_BAND             = 5.4
export SCAN_EXCLUDE          =
# scan_en gets a tree of its own from the pin: leaves of up to 16 scan flops or clock gates, nodes of four
# children, and a repeater every 60 um of wire. Left to the repairs it took 1.3 ns of the shift cycle in the
# slice's view (run top-check-5).
export SCAN_EN_LEAF          = 16
export SCAN_EN_REACH         = 60
export SCAN_EN_NODE_CELL     = BUFx8_ASAP7_75t_L
export SCAN_EN_LEAF_CELL     = BUFx4f_ASAP7_75t_L

# Clock tree from the port, which is the slice's tap. The SRAM clock pins
# are taken off the clock net for the tree and get a branch of their own
# after it, so that they lead the flops at FF. The flop tree's root carries
# delay cells for that lead, and each costs about 25 ps of insertion at SS:
# with two, the tap-to-flop insertion is 317 ps against 320 and the lead
# 44 ps against 50, and a third met the lead at 340 ps of insertion. The
# lower row's branch is wire-bound, so it is routed at double width and
# spacing, and the clock gates take the fast flavor (run slice-route-23).
export PRE_CTS_TCL            = $(SLICE_DIR)/sram_clock_detach.tcl
export CLOCK_GATE_CELL        = ICGx1_ASAP7_75t_SL
export CTS_ARGS               = -max_skew 30 -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL -repair_clock_nets
export CLOCK_BRANCH_TCL       = $(SLICE_DIR)/sram_clock.tcl
export SRAM_CLOCK_ROOT_CELL   = BUFx16f_ASAP7_75t_SL
export SRAM_CLOCK_CELL        = BUFx12f_ASAP7_75t_SL
export SRAM_CLOCK_DELAY_CELL  = BUFx4_ASAP7_75t_L
export SRAM_CLOCK_FAST_CORNER = BC
export SRAM_CLOCK_UPPER_DELAYS = 2
export SRAM_CLOCK_FLOP_DELAYS  = 2
export SRAM_CLOCK_NDR          = 1
export SRAM_CLOCK_LOWER_MOUTH  = 1

# Repair after the tree, with the constraints read again (FLOW_SDC, because
# the flow unsets SDC_FILE by then)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_DIR)/repair_cts.tcl
export FLOW_SDC              := $(SDC_FILE)
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 8

# Routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export PRE_GLOBAL_ROUTE_TCL  = $(SLICE_DIR)/global_route.tcl
export GRT_LAYER_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.20 M5 0.15 M6 0.20
export CLOCK_LAYERS          = M5-M6

# Repair on extracted wires after detailed routing
export POST_DETAIL_ROUTE_TCL = $(COMMON_DIR)/repair_route.tcl
export ROUTED_SETUP_MARGIN   = 5
export ROUTED_HOLD_MARGIN    = 5
