# Tile: ORFS settings

export DESIGN_NAME = tia_tile
export PLATFORM = ihp-sg13g2

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_FLOW := $(TILE_ROOT)/flow/tia_tile

# Sources, less the partition's top module, which comes in as a hardened macro
# through its timing view. The modules below it are then unused and dropped.
TILE_FILE_LIST := $(TILE_ROOT)/rtl/tia_tile.f
TILE_SOURCES := $(filter-out rtl/tia_channel.v,$(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' $(TILE_FILE_LIST) 2>/dev/null))
export VERILOG_FILES = $(foreach source,$(TILE_SOURCES),$(TILE_ROOT)/$(source))
export SDC_FILE = $(TILE_ROOT)/constraints/tia_tile.sdc

# Keep the constraint file's path for later stages, which lose SDC_FILE
export TILE_SDC = $(SDC_FILE)

# Partition views
export CHANNEL_VIEWS ?= $(TILE_ROOT)/build/views/tia_channel
export CHANNEL_MASTER = tia_channel

# SRAM views from the PDK
SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
PDK_ROOT ?= /opt/pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MASTER = $(SRAM_NAME)

# Macros: the SRAMs and the partition
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef $(CHANNEL_VIEWS)/tia_channel.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib $(CHANNEL_VIEWS)/tia_channel_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib $(CHANNEL_VIEWS)/tia_channel_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib $(CHANNEL_VIEWS)/tia_channel_typ.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds $(CHANNEL_VIEWS)/tia_channel.gds

# Corners
PLATFORM_LIB = $(FLOW_HOME)/platforms/$(PLATFORM)/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Map at the slow corner, where the tile is closed
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518
export REMOVE_ABC_BUFFERS = 1

# Floorplan outline, written by outline.tcl after synthesis
export CORE_MARGIN_UM = 10
export TILE_OUTLINE = $(WORK_HOME)/outline.mk
-include $(TILE_OUTLINE)

# Channels between partitions, on the site grid
export TILE_CHANNEL_WIDTH = 20.16
export TILE_CHANNEL_MAX = 30

# South strip of eight rows, for one row of port buffers under each lane group
# with room above and below it for hold and clock buffers
export TILE_SOUTH_ROWS = 8

# North strip: SRAM row, and a logic band below it wide enough for the
# histogram datapaths at the SRAM pins and the buses to the partitions.
# The band is sized by its horizontal tracks, not by its cells: every bus
# between the top and the partitions runs east and west through it, and over
# the SRAMs only Metal5 and TopMetal2 remain. With a 100 um band (T5), global
# routing overflowed by one track in 24 gcells where the TopMetal1 straps'
# via stacks cross it, and detailed routing stalled on 84 shorts there. A
# 160 um band (a north strip of 310 um, as the floorplan plan gives) routed
# with no overflow and no violation.
export TILE_SRAM_GAP = 60
export TILE_SRAM_HALO = 10
export TILE_LOGIC_BAND_MIN = 160
export TILE_NORTH_UTILIZATION = 40

# Expect the tree and repairs to add 18% to the synthesized cells, and SRAM hold repair 200 delay cells
export GROWTH_AFTER_SYNTHESIS = 0.18
export TILE_HOLD_DELAY_CELLS = 200

# Wire parasitics fitted to sign-off's extraction, at every stage. Detailed
# placement sources the platform's setRC.tcl itself, which the hook redirects.
export LAYER_PARASITICS_FILE = $(TILE_ROOT)/flow/platform/layer_rc.tcl
export PRE_DETAIL_PLACE_TCL = $(TILE_ROOT)/flow/platform/detail_place_rc.tcl

# Floorplan tracks, routing layers and pins
export MAKE_TRACKS = $(TILE_ROOT)/flow/platform/make_tracks.tcl
export FASTROUTE_TCL = $(TILE_ROOT)/flow/platform/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl

# Released order of the tile pins along each edge (release 1.1's abstract)
export TILE_PIN_ORDER = $(TILE_ROOT)/tests/cases/handoff/tia_tile_pins_1_1.txt
export NORTH_PIN_PITCH = 1.92

# Spare cells and revision ties, kept from the floorplan step's first command on
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/spare_protection.tcl

# Partitions and SRAMs
export MACRO_PLACEMENT_TCL = $(TILE_FLOW)/macros.tcl
export TILE_PARTITION_HALO = 3.78

# Scan flip-flops, swapped in before the power grid exists
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/scan_swap.tcl

# Power grid
export PDN_TCL = $(TILE_FLOW)/pdn.tcl

# Placement and global route. Every repair of slew and capacitance keeps a
# wide margin, because long nets read more once routed and sign-off extracts
# the slow corner with more capacitance again. In T3, with a 30% capacitance
# margin (0.21 pF), about 40 repair buffers read 0.27 to 0.28 pF in the flow's
# final report and the worst 330 fF at sign-off (limit 300), 1.57 times the
# margin's figure; in T4, at 40%, a repair buffer still read 0.33 pF in the
# flow's final report. The flow's mode of the constraints therefore also holds
# every driver to 250 fF, which at 50% repairs a net above 0.125 pF (597 more
# buffers on T4's placement, slack unchanged). The slew misses of T3 were all
# on the test_mode net, which the tree stage now repairs.
export SLEW_MARGIN = 40
export CAP_MARGIN = 50
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(TILE_FLOW)/port_buffers.tcl
export TILE_BUFFER_ROW = 3

# Spare groups, one to each grid cell of at most 250 um a side, placed with the
# port buffers before global placement
export TILE_SPARE_PITCH = 250

export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Top scan chains, stitched by location once the cells are placed
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/scan_stitch.tcl
export SCAN_COLUMN = 200
export SCAN_BAND = 40
export SCAN_CHAINS_FILE = $(RESULTS_DIR)/scan_chains.tsv

# Supplies of the cells that placement added
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/connect_supplies.tcl

# Core clock trunk, built ahead of the tree builder: repeaters at most 225 um
# apart in the second row above the partitions, and an H-tree of equal
# branches to the four partition pins
export PRE_CTS_TCL = $(TILE_FLOW)/clock_trunk.tcl
export TILE_TRUNK_ROW = 2
export TILE_TRUNK_STEP = 225
export TILE_TRUNK_CELL = sg13g2_buf_8
export TILE_TRUNK_BRANCH_CELL = sg13g2_buf_16
export TILE_TRUNK_LEAF_CELL = sg13g2_buf_8

# Trees of the top's own registers. Leaves drive eight sinks at most, the
# Liberty fanout limit, and the tree buffers stand 200 um apart. The trunk's
# script adds the nets to build.
export TILE_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
	-sink_clustering_max_diameter 50 -distance_between_buffers 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/clock_tree.tcl

# Balance the top's leaves to within 0.2 ns of the latest, then delay its tap
# to the partitions' register latency within 0.05 ns
export TILE_SRAM_CLOCK_CELL = sg13g2_buf_4
export TILE_CLOCK_DELAY_CELLS = sg13g2_buf_4 0.12 sg13g2_buf_2 0.1
export TILE_CLOCK_BALANCE_CELL = sg13g2_buf_4

# Split clock nets over the Liberty fanout limit, and buffer sinks whose clock
# slew at the slow corner passes 120 ps on placement estimates, which leaves
# room for the routed wires under the 150 ps limit
export TILE_CLOCK_MAX_FANOUT = 8
export TILE_CLOCK_SHARPEN_SLEW = 0.12
export TILE_CLOCK_SHARPEN_REACH = 60
export TILE_CLOCK_SHARPEN_CELL = sg13g2_buf_4
export TILE_CLOCK_BAND = 0.2
export TILE_CLOCK_TOLERANCE = 0.05

# Balance in up to 12 rounds of one buffer a leaf net. The south strip's spare
# flops, on lines of their own, start about 1.1 ns ahead of the latest sinks,
# and six rounds (the release's bound, which it never reached) left a band of 0.45 ns.
export TILE_CLOCK_BALANCE_ROUNDS = 12

# Aim the top's sinks 0.25 ns later than the partitions' middle, because the
# routed top tree read that much faster than its placement estimate while the
# partition pins read slower. The tree script stops short of it where the top's
# latest sink would pass the partitions' latest register.
export TILE_CLOCK_TARGET_OFFSET = 0.25

# Timing repair after the tree, at both corners. Flat timing read the top's
# paths into the partitions 0.12 ns worse for hold at fast than their timing
# views do, so the top keeps 0.15 ns. Sign-off's slow extraction read setup
# 0.22 ns worse than the flow's, so setup keeps 0.2 ns.
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.2

# Delay the spare flop inputs and the loads of nets between the strips whose
# hold slack is within 0.1 ns of the margin, before the spare flops and those
# nets are kept from the repairs
export TILE_SPARE_HOLD_CELL = sg13g2_dlygate4sd1_1
export TILE_SPARE_HOLD_HEADROOM = 0.1

# Buffer each shared SRAM input with the smallest buffer before hold repair
export TILE_SRAM_INPUT_CELL = sg13g2_buf_1

# Delay SRAM inputs at their pins before the general hold repair, up to three
# cells a pin, where the pin keeps a setup slack of a cell's delay (0.75 ns
# at slow) beyond the setup margin
export TILE_SRAM_HOLD_CELL = sg13g2_dlygate4sd3_1
export TILE_SRAM_HOLD_ROUNDS = 3
export TILE_SRAM_HOLD_SETUP_FLOOR = 0.95

# Keep the port buffers, which repair would otherwise take out once they lose their dont-touch
export SKIP_BUFFER_REMOVAL = 1

# Routing: Metal3 capacity before global routing, and antenna diodes at the
# partition pins after the repair that follows it
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/route_diodes.tcl

# Let global routing end with single overflows rather than stop (GRT-0116).
# With the repair buffers that the 250 fF limit adds, the tile's first run
# ended with two, one track each on Metal4 and Metal5 in two gcells at x 1,836
# to 1,843 um, y 1,332 to 1,354 um (one with no capacity on the layer). The
# detailed router clears such overflows, and its violation count is read
# before sign-off.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# Leave antenna repair to the detailed-routing stage. At the end of the
# global-route stage it inserted 96 diodes and then worked for 15 minutes
# without a line, in an incremental reroute that the wrapper in
# route_setup.tcl does not reach. After detailed routing the flow repairs
# antennas up to 5 times; T4 took 67, 8 and 3 diodes there.
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Fill with plain filler cells, since the kit's decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Setup ECO on the routed tile, with sign-off's extraction, then in rounds on
# the flow's own extraction, which equalled sign-off's slack on T7 and T8
export TILE_ECO_SETUP_MARGIN = 0.1
export TILE_ECO_SETUP_TARGET = 0.02
export TILE_ECO_ROUNDS = 3
