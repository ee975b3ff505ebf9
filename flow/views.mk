# Partition views for the tile

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_DIR ?= $(VIEWS_ROOT)/$(or $(BUILD),build)/views/tia_channel
VIEWS_PLATFORM_DIR = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
VIEWS_SRAM_DIR = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

# Take the routed partition, with the parasitics that its final report
# extracted. Until it is routed, drafts come from its latest stage.
VIEWS_RESULTS ?= $(VIEWS_ROOT)/$(or $(BUILD),build)/flow/tia_channel/results/ihp-sg13g2/tia_channel/base
VIEWS_STAGES = 3_place 4_cts 5_route 6_final
VIEWS_SOURCE ?= $(lastword $(wildcard $(foreach stage,$(VIEWS_STAGES),$(VIEWS_RESULTS)/$(stage).odb)))
VIEWS_CLOCK_TREE = $(if $(filter 3_place,$(basename $(notdir $(VIEWS_SOURCE)))),0,1)
VIEWS_SPEF = $(wildcard $(basename $(VIEWS_SOURCE)).spef)

# Wire parasitics of the flow, and the folder for each corner's scaled copy of the SPEF
VIEWS_LAYER_RC = $(VIEWS_ROOT)/flow/platform/layer_rc.tcl
VIEWS_CORNER_SPEF = $(VIEWS_ROOT)/flow/platform/corner_spef.tcl
VIEWS_SPEF_DIR ?= $(VIEWS_ROOT)/$(or $(BUILD),build)/parasitics/tia_channel

# Cells of each corner
VIEWS_LIBERTY_slow = $(VIEWS_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(VIEWS_SRAM_DIR)/$(VIEWS_SRAM)_slow_1p08V_125C.lib
VIEWS_LIBERTY_typ = $(VIEWS_PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(VIEWS_SRAM_DIR)/$(VIEWS_SRAM)_typ_1p20V_25C.lib
VIEWS_LIBERTY_fast = $(VIEWS_PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(VIEWS_SRAM_DIR)/$(VIEWS_SRAM)_fast_1p32V_m55C.lib

# Block the signal layers and TopMetal1, whose only shapes are the supply pins.
# Left open, TopMetal1 took the tile's own straps across the partitions wherever
# they missed a pin.
VIEWS_BLOCKED_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

VIEWS_OPENROAD = openroad -no_splash -exit -threads $(or $(TILE_CORES),4)

.PHONY: tia_channel-views tia_channel-views-gds tia_channel-views-clean

tia_channel-views: $(VIEWS_DIR)/tia_channel.lef $(foreach corner,slow typ fast,$(VIEWS_DIR)/tia_channel_$(corner).lib) \
	$(VIEWS_DIR)/tia_channel.gds

$(VIEWS_DIR):
	mkdir -p $@

# Refuse to write views without the database, or a routed one without its parasitics
$(VIEWS_DIR)/%: VIEWS_CHECK = test -s "$(VIEWS_SOURCE)" || { echo "No placed tia_channel under $(VIEWS_RESULTS)"; exit 1; }; \
	case "$(VIEWS_SOURCE)" in *6_final.odb) test -n "$(VIEWS_SPEF)" || { echo "No parasitics beside $(VIEWS_SOURCE)"; exit 1; } ;; esac

$(VIEWS_DIR)/tia_channel.lef: $(VIEWS_SOURCE) $(VIEWS_ROOT)/flow/views/abstract.tcl | $(VIEWS_DIR)
	@$(VIEWS_CHECK)
	set -o pipefail; VIEW_DATABASE=$(VIEWS_SOURCE) VIEW_DESIGN=tia_channel VIEW_OUTPUT=$@ \
	VIEW_BLOCKED_LAYERS="$(VIEWS_BLOCKED_LAYERS)" VIEW_SUPPLY_LAYER=TopMetal1 \
	$(VIEWS_OPENROAD) $(VIEWS_ROOT)/flow/views/abstract.tcl 2>&1 | tee $(VIEWS_DIR)/tia_channel_lef.log

# Clock slew at the partition's clock pins in the tile, in ns: T6's core_clk
# and fwd_clk pins read 0.043 to 0.052 at slow, 0.027 to 0.033 at typical and
# 0.018 to 0.022 at fast
VIEWS_CLOCK_TRANSITION_slow = 0.045
VIEWS_CLOCK_TRANSITION_typ = 0.029
VIEWS_CLOCK_TRANSITION_fast = 0.020

# Write each corner in a session of its own, since a session with several
# corners gives every view the slow corner's clock-to-output
$(VIEWS_DIR)/tia_channel_%.lib: $(VIEWS_SOURCE) $(VIEWS_ROOT)/flow/views/timing_view.tcl $(VIEWS_ROOT)/constraints/tia_channel.sdc \
	$(VIEWS_LAYER_RC) $(VIEWS_CORNER_SPEF) | $(VIEWS_DIR)
	@$(VIEWS_CHECK)
	set -o pipefail; VIEW_DATABASE=$(VIEWS_SOURCE) VIEW_DESIGN=tia_channel VIEW_OUTPUT=$@ VIEW_CORNER=$* \
	VIEW_LIBERTY="$(VIEWS_LIBERTY_$*)" VIEW_SDC=$(VIEWS_ROOT)/constraints/tia_channel.sdc \
	VIEW_CLOCK_TREE=$(VIEWS_CLOCK_TREE) VIEW_SPEF="$(VIEWS_SPEF)" VIEW_SPEF_DIR=$(VIEWS_SPEF_DIR) \
	VIEW_CLOCK_TRANSITION=$(VIEWS_CLOCK_TRANSITION_$*) LAYER_PARASITICS_FILE=$(VIEWS_LAYER_RC) \
	$(VIEWS_OPENROAD) $(VIEWS_ROOT)/flow/views/timing_view.tcl 2>&1 | tee $(VIEWS_DIR)/tia_channel_$*.log
	test -s $@

# Copy the layout streamed with the SRAM's GDS merged
$(VIEWS_DIR)/tia_channel.gds: $(VIEWS_RESULTS)/6_final.gds | $(VIEWS_DIR)
	test -s $<
	cp $< $@

tia_channel-views-gds: $(VIEWS_DIR)/tia_channel.gds

tia_channel-views-clean:
	rm -f $(VIEWS_DIR)/tia_channel*
