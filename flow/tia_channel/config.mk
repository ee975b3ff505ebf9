# Pin-channel partition: ORFS settings

export DESIGN_NAME = tia_channel
export PLATFORM = ihp-sg13g2

CHANNEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CHANNEL_FLOW := $(CHANNEL_ROOT)/flow/tia_channel

# Sources
CHANNEL_FILE_LIST := $(CHANNEL_ROOT)/rtl/tia_channel.f
CHANNEL_SOURCES := $(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' $(CHANNEL_FILE_LIST) 2>/dev/null)
export VERILOG_FILES = $(foreach source,$(CHANNEL_SOURCES),$(firstword $(wildcard $(source) $(CHANNEL_ROOT)/$(source) $(CHANNEL_ROOT)/rtl/$(source)) $(CHANNEL_ROOT)/$(source)))
export SDC_FILE = $(CHANNEL_ROOT)/constraints/tia_channel.sdc

# Keep the constraint file's path for later stages, which lose SDC_FILE
export CHANNEL_SDC = $(SDC_FILE)

# SRAM views from the PDK
SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
PDK_ROOT ?= /opt/pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MASTER = $(SRAM_NAME)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# Corners
PLATFORM_LIB = $(FLOW_HOME)/platforms/$(PLATFORM)/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Map at the slow corner, where the partition is closed
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518
export REMOVE_ABC_BUFFERS = 1

# Outline. The die and core stay those of P20 (1,829 sites by 349 rows,
# 877.92 by 1,319.22 um, inside a die of 898.08 by 1,341.90 um). The banked
# record queue synthesizes 8,340 um2 smaller than P20's design, so utilization
# falls to about 51.4%. Smaller cores of 1,818 by 346 and 1,821 by 347 sites
# and rows, which 52% asks for, overflowed at global routing at the east
# column's corner beside the edge FIFO strip in every trial (record of P21).
export CORE_TARGET_UTILIZATION = 52
export CORE_HEIGHT_TO_WIDTH = 1.5
export DIE_AREA = 0 0 898.08 1341.90
export CORE_AREA = 10.08 11.34 888.00 1330.56

# Wire parasitics fitted to sign-off's extraction, at every stage. Detailed
# placement sources the platform's setRC.tcl itself, which the hook redirects.
export LAYER_PARASITICS_FILE = $(CHANNEL_ROOT)/flow/platform/layer_rc.tcl
export PRE_DETAIL_PLACE_TCL = $(CHANNEL_ROOT)/flow/platform/detail_place_rc.tcl

# Spare cells, kept from the first floorplan step on
export PRE_FLOORPLAN_TCL = $(CHANNEL_FLOW)/spare_protection.tcl

# Floorplan tracks, routing layers and pins
export MAKE_TRACKS = $(CHANNEL_ROOT)/flow/platform/make_tracks.tcl
export FASTROUTE_TCL = $(CHANNEL_ROOT)/flow/platform/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(CHANNEL_FLOW)/pins.tcl
export LANE_PIN_PITCH = 3.36
export NORTH_PIN_PITCH = 1.92

# Macro strips
export MACRO_PLACEMENT_TCL = $(CHANNEL_FLOW)/macros.tcl
export SRAM_CHANNEL = 150
export SRAM_STACK_GAP = 20
export SRAM_HALO = 10

# Leave each side column room for its 104 north pins at 0.48 um on two layers. At
# 60 um the placed partition routed globally without overflow.
export SIDE_COLUMN_MIN = 60

# Spare cells counted after the floorplan's repairs, and scan flip-flops
# swapped in before the power grid exists
export POST_FLOORPLAN_TCL = $(CHANNEL_FLOW)/floorplan_finish.tcl

# Power grid
export PDN_TCL = $(CHANNEL_FLOW)/pdn.tcl

# Placement. Every repair of slew and capacitance keeps a margin, because
# sign-off extracts the slow corner with 12% more capacitance than the flow
# and the SRAM outputs may drive only 64 fF.
export SLEW_MARGIN = 20
export CAP_MARGIN = 30

# Fix the lane capture register, the test clock mux and the SRAM read registers
# at their pins, and the spare groups on a grid of cells of at most 250 um a
# side, before global placement. The floorplan check holds every logic cell
# within 200 um of a group.
export PRE_GLOBAL_PLACE_TCL = $(CHANNEL_FLOW)/placement_setup.tcl
export SPARE_GRID_CELL = 250
export SPARE_REACH = 200
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Keep the interval calculation south of the strips, then stitch the scan
# chains by location once the cells are placed
export MAIN_REGION_MODULES ?= u_interval_calc/*
export MAIN_REGION_RETURN_ROWS = 24
export POST_GLOBAL_PLACE_TCL = $(CHANNEL_FLOW)/placement_finish.tcl
export SCAN_COLUMN = 200
export SCAN_BAND = 40
export SCAN_CHAINS_FILE = $(RESULTS_DIR)/scan_chains.tsv
export SCAN_BALANCE = 4

# Supplies of the cells that placement added
export POST_DETAIL_PLACE_TCL = $(CHANNEL_FLOW)/connect_supplies.tcl

# Clock trees. Leaves drive eight sinks at most, the Liberty fanout limit, and
# the trunk buffers stand 200 um apart. Clock gates and SRAMs form their own
# tree, clustered like the registers. Only the root takes the largest buffer.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
	-sink_clustering_max_diameter 50 -distance_between_buffers 200 \
	-macro_clustering_size 8 -macro_clustering_max_diameter 200 \
	-root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(CHANNEL_FLOW)/clock_setup.tcl
export POST_CTS_TCL = $(CHANNEL_FLOW)/clock_tree.tcl

# Buffer the core_clk pin and the test clock line, one buffer every 250 um, and
# drive the capture register through a root and leaves of at most seven flops
export CLOCK_INPUT_CELL = sg13g2_buf_16
export TEST_CLOCK_STEP = 250
export CAPTURE_ROOT_CELL = sg13g2_buf_4
export CAPTURE_LEAF_CELL = sg13g2_buf_2
export CAPTURE_LEAF_FANOUT = 7

# Split clock nets over the Liberty fanout limit
export CLOCK_MAX_FANOUT = 8
export CLOCK_SPLIT_CELL = sg13g2_buf_8

# Buffer sinks whose clock slew at the slow corner passes 140 ps, so that every
# clock pin stays within 150 ps at the typical corner once extracted
export CLOCK_SHARPEN_SLEW = 0.14
export CLOCK_SHARPEN_REACH = 60
export CLOCK_SHARPEN_CELL = sg13g2_buf_4

# Delay early core subtrees, then early leaves, until every sink lies within
# 0.15 ns of the latest. A subtree takes a chain of up to three buffers, one for
# each 0.1 ns that it lies ahead of the middle of the band. With a band of
# 0.2 ns the larger outline's first trial routed a core skew of 0.508 ns (late
# less early with common-path pessimism removed), over the 0.5 ns limit.
export CLOCK_BALANCE_BAND = 0.15
export CLOCK_BALANCE_CELL = sg13g2_buf_4
export CLOCK_BALANCE_OVERSHOOT = 0.03
export CLOCK_BALANCE_STRONG_CELL = sg13g2_buf_8
export CLOCK_SUBTREE_ROUNDS = 4
export CLOCK_SUBTREE_STEP = 0.1
export CLOCK_SUBTREE_MAX_STEPS = 3

# Match the lane bits' delay when hold at the capture register has less than this margin
export LANE_HOLD_MARGIN = 0.1
export LANE_DELAY_CELL = sg13g2_dlygate4sd1_1

# Delay the scan input of a spare flop with less hold slack than this before
# the repairs, which cannot buffer a dont_touch pin
export SPARE_SCAN_HOLD_MARGIN = 0.2
export SPARE_DELAY_CELL = sg13g2_dlygate4sd1_1

# Timing repair after the tree, at both corners, with more hold margin at the
# SRAM inputs. A general margin of 0.15 ns took 655 hold buffers at the tree,
# mostly on scan links, and global routing then failed with GRT-0232.
export HOLD_SLACK_MARGIN = 0.08

# Keep setup margin, since sign-off's slow extraction reads long nets with
# about a fifth more capacitance than the flow's, and P19's routed extraction
# read the jitter offset's path 0.1 to 0.4 ns worse than global routing's
# estimate
export SETUP_SLACK_MARGIN ?= 0.3
export SRAM_HOLD_MARGIN = 0.1

# Global routing, with more vertical tracks for the side columns beside the SRAM strips
export PRE_GLOBAL_ROUTE_TCL = $(CHANNEL_FLOW)/column_capacity.tcl
export ROUTE_METAL2_ADJUSTMENT = 0.3
export ROUTE_METAL4_ADJUSTMENT = 0.0
export POST_GLOBAL_ROUTE_TCL = $(CHANNEL_FLOW)/global_route_repair.tcl
# Setup rounds on the final global routes, until the setup margin is met
export GRT_SETUP_ROUNDS = 3
export ROUTE_SLEW_MARGIN = 30
# Long nets read more capacitance once routed than the repair at global route
# estimates. With the wire figures fitted to sign-off's extraction (correlation
# record), no net of 0.1 pF or more read more than 1.43 times its global-route
# estimate once routed, so a net repaired above 57% of its limit stays under
# 82% of it at sign-off. The 50% taken from P7's 1.74 times (platform wire
# figures) cost 29 buffers and 5 hold buffers more and 0.07 points, enough to take
# the partition past 52.2% (P9 52.26% at 50, trial P9a 52.19% at 43).
export ROUTE_CAP_MARGIN = 43

# Setup ECO at the end of detailed routing, on the flow's own extraction at
# sign-off's scales, by resizing only
export POST_DETAIL_ROUTE_TCL = $(CHANNEL_FLOW)/route_eco.tcl
export CHANNEL_ECO_SETUP_MARGIN = 0.1
export CHANNEL_ECO_SETUP_TARGET = 0.02
export CHANNEL_ECO_ROUNDS = 3

# Detailed routing and fill, without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
