# Tile flow targets

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
TILE_WORK ?= $(TILE_ROOT)/$(or $(BUILD),build)/flow/tia_tile
TILE_CORES ?= $(or $(NUM_CORES),4)
TILE_RESULTS = $(TILE_WORK)/results/ihp-sg13g2/tia_tile/base
TILE_ECO_RESULTS = $(TILE_WORK)/results/ihp-sg13g2/tia_tile/eco

TILE_FINAL_VARIANT ?= eco
TILE_FINAL_RESULTS = $(TILE_WORK)/results/ihp-sg13g2/tia_tile/$(TILE_FINAL_VARIANT)
TILE_ECO_PARASITICS = $(TILE_ROOT)/$(or $(BUILD),build)/signoff/tia_tile_parasitics
TILE_VIEWS_DIR ?= $(TILE_ROOT)/$(or $(BUILD),build)/views/tia_channel
TILE_VIEWS = $(foreach view,tia_channel.lef tia_channel_slow.lib tia_channel_typ.lib tia_channel_fast.lib,$(TILE_VIEWS_DIR)/$(view))

TILE_ORFS = $(MAKE) --no-print-directory -C $(TILE_WORK) -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(TILE_ROOT)/flow/tia_tile/config.mk \
	WORK_HOME=$(TILE_WORK) FLOW_VARIANT=base NUM_CORES=$(TILE_CORES) CHANNEL_VIEWS=$(TILE_VIEWS_DIR)
TILE_ECO_ORFS = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(TILE_ORFS))

# The early check takes the placed tile when there is one, else the synthesized netlist
TILE_EARLY_INPUT ?= $(or $(wildcard $(TILE_RESULTS)/3_place.odb),$(TILE_RESULTS)/1_2_yosys.v)

.PHONY: tia_tile-synth tia_tile-outline tia_tile-floorplan tia_tile-place tia_tile-cts tia_tile-grt \
	tia_tile-route tia_tile-final tia_tile-gds tia_tile-eco tia_tile-stages tia_tile-flat tia_tile-clocks tia_tile-lanes tia_tile-early \
	tia_tile-check-floorplan tia_tile-clean tia_tile-layer-rc tia_tile-routed-timing

$(TILE_WORK):
	mkdir -p $@

# Synthesize the top against the partition's views
tia_tile-synth: $(TILE_VIEWS) | $(TILE_WORK)
	$(TILE_ORFS) synth

# Write the outline from the partition abstract and the synthesized top, and restart the floorplan when it changes
tia_tile-outline: tia_tile-synth
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/flow/tia_tile/outline.tcl RUN_LOG_NAME_STEM=1_4_outline
	if cmp -s $(TILE_WORK)/outline.mk.new $(TILE_WORK)/outline.mk; then \
		rm $(TILE_WORK)/outline.mk.new; \
	else \
		mv $(TILE_WORK)/outline.mk.new $(TILE_WORK)/outline.mk; \
		$(TILE_ORFS) clean_floorplan; \
	fi

tia_tile-floorplan: tia_tile-outline
	$(TILE_ORFS) floorplan

tia_tile-place: tia_tile-floorplan
	$(TILE_ORFS) place
	$(TILE_ORFS) run CORNERS=slow RUN_SCRIPT=$(TILE_ROOT)/flow/tia_tile/report_place.tcl RUN_LOG_NAME_STEM=3_6_report

tia_tile-cts: tia_tile-place
	$(TILE_ORFS) cts

# Judge a change at global route first, since detailed routing takes most of the run
tia_tile-grt: tia_tile-cts
	$(TILE_ORFS) grt

tia_tile-route: tia_tile-grt
	$(TILE_ORFS) route

# Write the final database, netlist and parasitics without the GDS
tia_tile-final: tia_tile-route
	$(TILE_ORFS) $(TILE_RESULTS)/6_final.v

# Merge the GDS with the routed partition's own, copied afresh into the views
tia_tile-gds: tia_tile-final
	$(MAKE) --no-print-directory tia_channel-views
	@test -s $(TILE_VIEWS_DIR)/tia_channel.gds || { echo "tia_tile-gds: no partition GDS $(TILE_VIEWS_DIR)/tia_channel.gds, the partition is not routed yet"; exit 1; }
	$(TILE_ORFS) gds

# Setup ECO on the routed tile, on sign-off's own extraction of it, written as
# the flow variant eco, whose final report and GDS are the tile's results
tia_tile-eco: tia_tile-gds
	$(MAKE) --no-print-directory $(TILE_ECO_RESULTS)/6_final.gds

$(TILE_ECO_RESULTS)/6_1_fill.odb: $(TILE_RESULTS)/6_final.gds $(TILE_ROOT)/flow/tia_tile/eco_timing.tcl $(TILE_ROOT)/flow/tia_tile/eco_extract.tcl
	signoff run $(TILE_ROOT)/signoff/tia_tile.toml -D variant=base --only parasitics -j $(TILE_CORES) --out $(TILE_ECO_PARASITICS)
	mkdir -p $(TILE_ECO_RESULTS)
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/flow/tia_tile/eco_timing.tcl RUN_LOG_NAME_STEM=7_eco \
		TILE_ECO_PARASITICS=$(TILE_ECO_PARASITICS)/parasitics TILE_ECO_OUTPUT=$@
	cp $(TILE_RESULTS)/6_1_fill.sdc $(TILE_ECO_RESULTS)/6_1_fill.sdc
	cp $(TILE_RESULTS)/6_1_fill.sdc $(TILE_ECO_RESULTS)/6_final.sdc

$(TILE_ECO_RESULTS)/6_final.gds: $(TILE_ECO_RESULTS)/6_1_fill.odb
	$(TILE_ECO_ORFS) do-6_report do-gds
	test -s $@

# Report each finished stage's slack at both corners
tia_tile-stages:
	rm -f $(TILE_WORK)/reports/ihp-sg13g2/tia_tile/base/slack_*.rpt
	for stage in 3_place 4_cts 6_final; do \
		if [ -s $(TILE_RESULTS)/$$stage.odb ]; then \
			$(TILE_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/flow/tia_tile/report_stage.tcl RUN_LOG_NAME_STEM=7_slack_$$stage \
				REPORT_STAGE=$$stage > /dev/null || exit 1; \
		fi; \
	done
	cat $(TILE_WORK)/reports/ihp-sg13g2/tia_tile/base/slack_*.rpt

# Flat checks across the hierarchy, on both levels' final netlists and parasitics.
# Each session loads one corner in one mode, and the judge fails on a missing
# or unreadable report as on a missed limit.
TILE_FLAT_DIR = $(TILE_ROOT)/$(or $(BUILD),build)/flat/tia_tile
TILE_CHANNEL_RESULTS = $(TILE_ROOT)/$(or $(BUILD),build)/flow/tia_channel/results/ihp-sg13g2/tia_channel/base
TILE_SRAM_LIB = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
TILE_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
TILE_FLAT_LIBERTY_slow = $(TILE_CELL_LIB)_slow_1p08V_125C.lib $(TILE_SRAM_LIB)_slow_1p08V_125C.lib
TILE_FLAT_LIBERTY_fast = $(TILE_CELL_LIB)_fast_1p32V_m40C.lib $(TILE_SRAM_LIB)_fast_1p32V_m55C.lib
TILE_FLAT_NETLISTS = $(TILE_FLAT_DIR)/tia_tile.v $(TILE_FLAT_DIR)/tia_channel.v
TILE_FLAT_ENV = FLAT_SDC=$(TILE_ROOT)/constraints/tia_tile.sdc FLAT_SRAM=RM_IHPSG13_2P_256x32_c2_bm_bist \
	FLAT_TILE_NETLIST=$(TILE_FLAT_DIR)/tia_tile.v FLAT_TILE_SPEF=$(TILE_FINAL_RESULTS)/6_final.spef \
	FLAT_CHANNEL_NETLIST=$(TILE_FLAT_DIR)/tia_channel.v FLAT_CHANNEL_SPEF=$(TILE_CHANNEL_RESULTS)/6_final.spef

# Write both levels' netlists with their antenna diodes, which the parasitics name
$(TILE_FLAT_DIR)/tia_tile.v: $(TILE_FINAL_RESULTS)/6_final.odb $(TILE_ROOT)/scripts/flat_netlist.tcl | $(TILE_FLAT_DIR)
	NETLIST_DATABASE=$< NETLIST_OUTPUT=$@ openroad -no_splash -exit -threads 2 $(TILE_ROOT)/scripts/flat_netlist.tcl

$(TILE_FLAT_DIR)/tia_channel.v: $(TILE_CHANNEL_RESULTS)/6_final.odb $(TILE_ROOT)/scripts/flat_netlist.tcl | $(TILE_FLAT_DIR)
	NETLIST_DATABASE=$< NETLIST_OUTPUT=$@ openroad -no_splash -exit -threads 2 $(TILE_ROOT)/scripts/flat_netlist.tcl
TILE_JUDGE = tclsh $(TILE_ROOT)/scripts/tile_judge.tcl

# Run flat sessions of one script for each mode and corner named in the shell
# variables modes and corners. A failed session leaves its report missing or
# marked, which the judge then fails on.
TILE_FLAT_SESSIONS = for mode in $$modes; do for corner in $$corners; do \
		report=$(TILE_FLAT_DIR)/$${stem}_$${mode}_$${corner}.rpt; rm -f $$report $${report%.rpt}.paths; \
		liberty="$(TILE_FLAT_LIBERTY_slow)"; [ $$corner = fast ] && liberty="$(TILE_FLAT_LIBERTY_fast)"; \
		$(TILE_FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBERTY="$$liberty" FLAT_REPORT=$$report \
			sta -no_splash -exit $(TILE_ROOT)/scripts/$$script > $${report%.rpt}.log 2>&1; \
		echo "$$script $$mode $$corner: exit $$? ($${report%.rpt}.log)"; \
	done; done

# Setup and hold in every mode at both corners, judged on the paths between
# registers. Port paths are reported too, but their budgets count from the
# tile's own registers, which sign-off judges at the tile.
tia_tile-flat: $(TILE_FLAT_NETLISTS) | $(TILE_FLAT_DIR)
	script=tile_flat_timing.tcl stem=timing modes="func shift" corners="slow fast"; $(TILE_FLAT_SESSIONS)
	$(TILE_JUDGE) -limit 'setup_worst_top_ns >= 0' -limit 'setup_worst_partitions_ns >= 0' \
		-limit 'hold_worst_top_ns >= 0' -limit 'hold_worst_partitions_ns >= 0' -- \
		$(foreach mode,func shift,$(foreach corner,slow fast,$(TILE_FLAT_DIR)/timing_$(mode)_$(corner).rpt))

# Core clock insertion and skew from the tile pin to every flop and SRAM, judged
# at the slow corner and reported at the fast one for the chip's balancing.
# Skew, here and for the lanes, is the worst pair's late arrival less its early
# arrival, with the common path's pessimism removed.
tia_tile-clocks: $(TILE_FLAT_NETLISTS) | $(TILE_FLAT_DIR)
	script=tile_core_clock.tcl stem=clocks modes=func corners="slow fast"; $(TILE_FLAT_SESSIONS)
	$(TILE_JUDGE) -limit 'insertion_ns <= 5.1' -limit 'skew_ns <= 0.8' -limit 'u_channel*_skew_ns <= 0.5' \
		-limit 'u_channel*_pin_ns <= 2.0' -- $(TILE_FLAT_DIR)/clocks_func_slow.rpt

# Forwarded-clock skew, insertion and data spread of every lane at both corners,
# with a table of every lane bit and its summary for the integration notes
TILE_LANE_SKEW_LIMIT = 0.2
TILE_LANE_INSERTION_LIMIT = 2.7
TILE_LANE_SPREAD_LIMIT = 0.4
TILE_LANES_RUN ?= the build in $(or $(BUILD),build)
tia_tile-lanes: $(TILE_FLAT_NETLISTS) | $(TILE_FLAT_DIR)
	rm -f $(TILE_FLAT_DIR)/lanes_func_*_bits.rpt $(TILE_FLAT_DIR)/lanes_table.rst
	export LANE_SKEW_LIMIT=$(TILE_LANE_SKEW_LIMIT) LANE_INSERTION_LIMIT=$(TILE_LANE_INSERTION_LIMIT) \
		LANE_SPREAD_LIMIT=$(TILE_LANE_SPREAD_LIMIT); script=tile_lanes.tcl stem=lanes modes=func corners="slow fast"; $(TILE_FLAT_SESSIONS)
	$(TILE_JUDGE) -limit 'lane*_capture_flops == 33' -limit 'lane*_capture_skew_ns <= $(TILE_LANE_SKEW_LIMIT)' \
		-limit 'lane*_insertion_ns <= $(TILE_LANE_INSERTION_LIMIT)' -limit 'lane*_data_spread_ns <= $(TILE_LANE_SPREAD_LIMIT)' -- $(TILE_FLAT_DIR)/lanes_func_slow.rpt $(TILE_FLAT_DIR)/lanes_func_fast.rpt
	tclsh $(TILE_ROOT)/scripts/lane_table.tcl -run "$(TILE_LANES_RUN)" -out $(TILE_FLAT_DIR)/lanes_table.rst \
		$(TILE_FLAT_DIR)/lanes_func_slow_bits.rpt $(TILE_FLAT_DIR)/lanes_func_fast_bits.rpt

$(TILE_FLAT_DIR):
	mkdir -p $@

# Report the routed tile's timing as sign-off reads it, from the flow's own
# extraction, as the flow's last report. Sign-off judges it: one
# corner a session, capacitance scaled as sign-off scales it, the functional
# mode of the constraints, Liberty's limits and the partition's timing views.
# The tile's results are the final variant's; TILE_ROUTED_VARIANT=base times the first route.
TILE_ROUTED_VARIANT ?= $(TILE_FINAL_VARIANT)
TILE_ROUTED_RESULTS = $(TILE_WORK)/results/ihp-sg13g2/tia_tile/$(TILE_ROUTED_VARIANT)
TILE_ROUTED = $(TILE_WORK)/routed/$(TILE_ROUTED_VARIANT)
$(TILE_ROUTED)/timing_%.rpt: $(TILE_ROUTED_RESULTS)/6_final.odb $(TILE_ROUTED_RESULTS)/6_final.spef $(TILE_VIEWS_DIR)/tia_channel_%.lib \
	$(TILE_ROOT)/scripts/routed_timing.tcl $(TILE_ROOT)/flow/platform/corner_spef.tcl
	mkdir -p $(TILE_ROUTED)
	set -o pipefail; ROUTED_DB=$(TILE_ROUTED_RESULTS)/6_final.odb ROUTED_SPEF=$(TILE_ROUTED_RESULTS)/6_final.spef \
	ROUTED_CORNER=$* ROUTED_LIBERTY="$(TILE_FLAT_LIBERTY_$*) $(TILE_VIEWS_DIR)/tia_channel_$*.lib" \
	ROUTED_SDC=$(TILE_ROOT)/constraints/tia_tile.sdc ROUTED_REPORT=$@ \
	openroad -no_splash -exit -threads $(TILE_CORES) $(TILE_ROOT)/scripts/routed_timing.tcl 2>&1 | tee $(TILE_ROUTED)/timing_$*.log

tia_tile-routed-timing: $(TILE_ROUTED)/timing_slow.rpt $(TILE_ROUTED)/timing_fast.rpt
	cat $^

# Fit the flow's wire parasitics to sign-off's nominal extraction of both
# levels, and name the runs they came from (make tia_tile-layer-rc LAYER_RC_LABEL="P8 and T6")
LAYER_RC_SIGNOFF ?= $(TILE_ROOT)/$(or $(BUILD),build)/signoff
LAYER_RC_FIT = $(TILE_ROOT)/$(or $(BUILD),build)/layer_rc
tia_tile-layer-rc:
	@test -n "$(LAYER_RC_LABEL)" || { echo "tia_tile-layer-rc: name the runs in LAYER_RC_LABEL"; exit 1; }
	mkdir -p $(LAYER_RC_FIT)
	$(or $(PYTHON_EXE),python3) $(TILE_ROOT)/scripts/layer_rc_fit.py --label "$(LAYER_RC_LABEL)" \
		--tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
		$(foreach level,tia_channel tia_tile,--run $(level) $(LAYER_RC_SIGNOFF)/$(level)/layout/final.def \
			$(LAYER_RC_SIGNOFF)/$(level)/parasitics/typ_1p20V_25C.spef) \
		--output $(TILE_ROOT)/flow/platform/layer_rc.tcl --report $(LAYER_RC_FIT)/fit.rpt

# Hold the placed tile to its floorplan targets
tia_tile-check-floorplan:
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/scripts/check_tile_floorplan.tcl RUN_LOG_NAME_STEM=3_9_check_floorplan

# Judge the constraints on the placed tile, or on its netlist before placement
tia_tile-early: $(if $(wildcard $(TILE_RESULTS)/3_place.odb),,tia_tile-synth)
	test -s $(TILE_EARLY_INPUT)
	signoff run $(TILE_ROOT)/signoff/tia_tile.toml --early $(TILE_EARLY_INPUT) --out $(TILE_ROOT)/$(or $(BUILD),build)/signoff/early_tile

tia_tile-clean:
	rm -rf $(TILE_WORK)
