# Pin-channel partition flow targets

CHANNEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
CHANNEL_WORK ?= $(CHANNEL_ROOT)/$(or $(BUILD),build)/flow/tia_channel
CHANNEL_CORES ?= $(or $(NUM_CORES),8)
CHANNEL_RESULTS = $(CHANNEL_WORK)/results/ihp-sg13g2/tia_channel/base

CHANNEL_ORFS = $(MAKE) --no-print-directory -C $(CHANNEL_WORK) -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CHANNEL_ROOT)/flow/tia_channel/config.mk \
	WORK_HOME=$(CHANNEL_WORK) FLOW_VARIANT=base NUM_CORES=$(CHANNEL_CORES)

.PHONY: tia_channel-synth tia_channel-floorplan tia_channel-place \
	tia_channel-check-floorplan tia_channel-early tia_channel-clean tia_channel-cts \
	tia_channel-grt tia_channel-route tia_channel-final tia_channel-gds \
	tia_channel-lanes tia_channel-clocks tia_channel-area tia_channel-routed-timing

$(CHANNEL_WORK):
	mkdir -p $@

tia_channel-synth: | $(CHANNEL_WORK)
	test -s $(CHANNEL_ROOT)/rtl/tia_channel.f
	$(CHANNEL_ORFS) synth

tia_channel-floorplan: tia_channel-synth
	$(CHANNEL_ORFS) floorplan

tia_channel-place: tia_channel-floorplan
	$(CHANNEL_ORFS) place

# Build the trees and repair timing at both corners
tia_channel-cts: tia_channel-place
	$(CHANNEL_ORFS) cts

# Route globally, to judge overflow and timing before detailed routing
tia_channel-grt: tia_channel-cts
	$(CHANNEL_ORFS) grt

tia_channel-route: tia_channel-grt
	$(CHANNEL_ORFS) route

# Extract, report and stream the final layout, with the SRAM's GDS merged
tia_channel-final: tia_channel-route
	$(CHANNEL_ORFS) finish

tia_channel-gds: tia_channel-final
	test -s $(CHANNEL_RESULTS)/6_final.gds

# Figures from the latest database, with extracted parasitics once the layout is final
CHANNEL_FIGURES = $(CHANNEL_WORK)/figures
CHANNEL_STAGES = 3_place 4_cts 5_1_grt 5_route 6_final
CHANNEL_SOURCE ?= $(lastword $(wildcard $(foreach stage,$(CHANNEL_STAGES),$(CHANNEL_RESULTS)/$(stage).odb)))
CHANNEL_SPEF = $(if $(filter 6_final,$(basename $(notdir $(CHANNEL_SOURCE)))),$(wildcard $(CHANNEL_RESULTS)/6_final.spef))
CHANNEL_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CHANNEL_SRAM_LIB = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
CHANNEL_LIBERTY_slow = $(CHANNEL_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CHANNEL_SRAM_LIB)_slow_1p08V_125C.lib
CHANNEL_LIBERTY_fast = $(CHANNEL_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(CHANNEL_SRAM_LIB)_fast_1p32V_m55C.lib
CHANNEL_OPENROAD = openroad -no_splash -exit -threads $(CHANNEL_CORES)

# Measure both trees and the lane at one corner a session. Skew is the worst
# pair's late arrival less its early arrival, with the common path's
# pessimism removed, and is judged at the slow corner.
$(CHANNEL_FIGURES)/lanes_%.rpt $(CHANNEL_FIGURES)/clocks_%.rpt: $(CHANNEL_SOURCE) $(CHANNEL_ROOT)/scripts/clock_figures.tcl \
	$(CHANNEL_ROOT)/scripts/clock_skew.tcl $(CHANNEL_ROOT)/flow/platform/layer_rc.tcl $(CHANNEL_ROOT)/flow/platform/corner_spef.tcl
	@test -n "$(CHANNEL_SOURCE)" || { echo "No placed tia_channel under $(CHANNEL_RESULTS)"; exit 1; }
	mkdir -p $(CHANNEL_FIGURES)
	set -o pipefail; FIGURES_DB=$(CHANNEL_SOURCE) FIGURES_SPEF="$(CHANNEL_SPEF)" FIGURES_CORNER=$* \
	FIGURES_LIBERTY="$(CHANNEL_LIBERTY_$*)" FIGURES_SDC=$(CHANNEL_ROOT)/constraints/tia_channel.sdc \
	FIGURES_DIR=$(CHANNEL_FIGURES) LAYER_PARASITICS_FILE=$(CHANNEL_ROOT)/flow/platform/layer_rc.tcl \
	$(CHANNEL_OPENROAD) $(CHANNEL_ROOT)/scripts/clock_figures.tcl 2>&1 | tee $(CHANNEL_FIGURES)/clock_figures_$*.log

$(CHANNEL_FIGURES)/floorplan.rpt: $(CHANNEL_SOURCE) $(CHANNEL_ROOT)/scripts/floorplan_figures.tcl
	@test -n "$(CHANNEL_SOURCE)" || { echo "No placed tia_channel under $(CHANNEL_RESULTS)"; exit 1; }
	mkdir -p $(CHANNEL_FIGURES)
	set -o pipefail; FIGURES_DB=$(CHANNEL_SOURCE) FIGURES_DIR=$(CHANNEL_FIGURES) \
	$(CHANNEL_OPENROAD) $(CHANNEL_ROOT)/scripts/floorplan_figures.tcl 2>&1 | tee $(CHANNEL_FIGURES)/floorplan_figures.log

# Hold the lane to its forwarded-clock budget at both corners
tia_channel-lanes: $(CHANNEL_FIGURES)/lanes_slow.rpt $(CHANNEL_FIGURES)/lanes_fast.rpt
	tclsh $(CHANNEL_ROOT)/scripts/check_figures.tcl $^ -- 'capture_flops>=33' 'capture_insertion_ns<=2.7' \
		'capture_skew_ns<=0.2' 'data_spread_ns<=0.4' 'fwd_insertion_ns<=2.7'

# Hold the core tree to its share of the tile's insertion and to the partition's skew
tia_channel-clocks: $(CHANNEL_FIGURES)/clocks_slow.rpt $(CHANNEL_FIGURES)/clocks_fast.rpt
	tclsh $(CHANNEL_ROOT)/scripts/check_figures.tcl $^ -- 'sram_clock_pins>=6' 'core_insertion_ns<=2.7' \
		'core_skew_ns<=0.5'

# Hold the die to the partition's outline (898.08 by 1,341.90 um) and the core to
# 2:3 and 52%, each within what snapping to half a site (0.24 um) and half a
# row (1.89 um) can move. One more row and one more column of sites move the
# utilization by 0.18 points.
tia_channel-area: $(CHANNEL_FIGURES)/floorplan.rpt
	tclsh $(CHANNEL_ROOT)/scripts/check_figures.tcl $^ -- 'die_width_um=898.08+-0.24' 'die_height_um=1341.90+-1.89' \
		'core_aspect=1.5+-0.003' 'utilization_pct=52+-0.2'

# Hold the placed partition to its floorplan targets in both modes
tia_channel-check-floorplan:
	for mode in func shift; do \
		$(CHANNEL_ORFS) run RUN_SCRIPT=$(CHANNEL_ROOT)/scripts/check_placed.tcl \
			RUN_LOG_NAME_STEM=3_9_check_$$mode SIGNOFF_MODE=$$mode || exit 1; \
	done

# Report the routed partition's timing as sign-off reads it, from the flow's
# own extraction, as the flow's last report. Sign-off judges it:
# one corner a session, capacitance scaled as sign-off scales it, the
# functional mode of the constraints and Liberty's limits
CHANNEL_ROUTED = $(CHANNEL_WORK)/routed
$(CHANNEL_ROUTED)/timing_%.rpt: $(CHANNEL_RESULTS)/6_final.odb $(CHANNEL_RESULTS)/6_final.spef \
	$(CHANNEL_ROOT)/scripts/routed_timing.tcl $(CHANNEL_ROOT)/flow/platform/corner_spef.tcl
	mkdir -p $(CHANNEL_ROUTED)
	set -o pipefail; ROUTED_DB=$(CHANNEL_RESULTS)/6_final.odb ROUTED_SPEF=$(CHANNEL_RESULTS)/6_final.spef \
	ROUTED_CORNER=$* ROUTED_LIBERTY="$(CHANNEL_LIBERTY_$*)" ROUTED_SDC=$(CHANNEL_ROOT)/constraints/tia_channel.sdc \
	ROUTED_REPORT=$@ $(CHANNEL_OPENROAD) $(CHANNEL_ROOT)/scripts/routed_timing.tcl 2>&1 | tee $(CHANNEL_ROUTED)/timing_$*.log

tia_channel-routed-timing: $(CHANNEL_ROUTED)/timing_slow.rpt $(CHANNEL_ROUTED)/timing_fast.rpt
	cat $^

# Judge the constraints on the placed partition
tia_channel-early:
	signoff run $(CHANNEL_ROOT)/signoff/tia_channel.toml --early $(CHANNEL_RESULTS)/3_place.odb

tia_channel-clean:
	rm -rf $(CHANNEL_WORK)
