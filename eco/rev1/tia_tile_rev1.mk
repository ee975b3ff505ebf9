# Tile revision 1: functional ECO on the routed release 1.0 tile

REV1_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
REV1_BUILD = $(REV1_ROOT)/$(or $(BUILD),build)
REV1_COPY = $(REV1_BUILD)/eco/rev1
REV1_PATCHES = $(addprefix $(REV1_ROOT)/eco/rev1/,rtl.patch bench.patch bench_paths.patch)
REV1_TREES = rtl tb model tests
REV1_RESULTS = $(TILE_WORK)/results/ihp-sg13g2/tia_tile/rev1
REV1_REPORTS = $(TILE_WORK)/reports/ihp-sg13g2/tia_tile/rev1

# The patched sources synthesize as the flow variant rev1, which the ECO's
# database and reports share
REV1_SOURCES = $(filter-out rtl/tia_channel.v,$(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' $(REV1_ROOT)/rtl/tia_tile.f))
TILE_REV1_ORFS = $(subst FLOW_VARIANT=base,FLOW_VARIANT=rev1,$(TILE_ORFS)) \
	VERILOG_FILES="$(foreach source,$(REV1_SOURCES),$(REV1_COPY)/$(source))"

.PHONY: tia_tile-rev1-sources tia_tile-rev1-synth tia_tile-rev1 tia_tile-rev1-clean FORCE

# Note the content of a stage's inputs, and touch the note only when it
# changes, so that a checkout laid anew redoes no stage whose inputs are the same
REV1_INPUTS = $(REV1_PATCHES) $(shell cd $(REV1_ROOT) && find $(REV1_TREES) -type f -not -path '*/__pycache__/*' 2>/dev/null | sort)
REV1_ECO_INPUTS = $(addprefix $(REV1_ROOT)/,flow/tia_tile/eco_rev1.tcl flow/tia_tile/eco_extract.tcl \
	flow/tia_tile/scan.tcl flow/platform/corner_spef.tcl)
$(REV1_BUILD)/stamps/rev1_sources.md5: FORCE
	mkdir -p $(dir $@)
	cd $(REV1_ROOT) && cat $(REV1_INPUTS) | md5sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REV1_BUILD)/stamps/rev1_eco.md5: FORCE
	mkdir -p $(dir $@)
	cat $(REV1_ECO_INPUTS) | md5sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy the sources and benches, apply the patches, and generate the patched
# bench's cases in the copy
$(REV1_COPY)/applied: $(REV1_BUILD)/stamps/rev1_sources.md5
	rm -rf $(REV1_COPY)
	mkdir -p $(REV1_COPY)
	cd $(REV1_ROOT) && cp -r $(REV1_TREES) $(REV1_COPY)/
	rm -rf $(REV1_COPY)/tests/cases/tile_bench
	cd $(REV1_COPY) && for patch in $(REV1_PATCHES); do patch -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(REV1_COPY) && python3 tests/gen/tile_cases.py > $(REV1_COPY)/cases.log
	touch $@

tia_tile-rev1-sources: $(REV1_COPY)/applied

# Synthesize the patched tile for the equivalence check and the gate simulations
$(REV1_RESULTS)/1_2_yosys.v: $(REV1_COPY)/applied $(TILE_VIEWS) | $(TILE_WORK)
	$(TILE_REV1_ORFS) synth
	test -s $@

tia_tile-rev1-synth: $(REV1_RESULTS)/1_2_yosys.v

# Add the change to the routed 1.0 tile after its setup ECO, and write it as
# the variant rev1, whose final report and GDS are the tile's results
TILE_REV1_ROUNDS ?= 3
TILE_REV1_HOLD_MARGIN ?= 0.05
$(REV1_RESULTS)/6_1_fill.odb: $(TILE_ECO_RESULTS)/6_final.gds $(REV1_BUILD)/stamps/rev1_eco.md5
	mkdir -p $(REV1_RESULTS) $(REV1_REPORTS)
	$(TILE_ECO_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/flow/tia_tile/eco_rev1.tcl RUN_LOG_NAME_STEM=8_rev1 \
		TILE_REV1_OUTPUT=$@ TILE_REV1_CHAINS=$(REV1_RESULTS)/scan_chains.tsv \
		TILE_REV1_REPORT=$(REV1_REPORTS)/8_rev1_change.rpt \
		TILE_REV1_ROUNDS=$(TILE_REV1_ROUNDS) TILE_REV1_HOLD_MARGIN=$(TILE_REV1_HOLD_MARGIN)
	cp $(TILE_ECO_RESULTS)/6_final.sdc $(REV1_RESULTS)/6_1_fill.sdc
	cp $(TILE_ECO_RESULTS)/6_final.sdc $(REV1_RESULTS)/6_final.sdc

$(REV1_RESULTS)/6_final.gds: $(REV1_RESULTS)/6_1_fill.odb
	$(TILE_REV1_ORFS) do-6_report do-gds
	test -s $@

# Build release 1.0's tile first where it is missing. Its targets merge the
# GDS again on every call, which would redo its setup ECO too.
tia_tile-rev1:
	test -s $(TILE_ECO_RESULTS)/6_final.gds || $(MAKE) --no-print-directory tia_tile-eco
	$(MAKE) --no-print-directory $(REV1_RESULTS)/1_2_yosys.v $(REV1_RESULTS)/6_final.gds

tia_tile-rev1-clean:
	rm -rf $(REV1_COPY) $(REV1_BUILD)/stamps/rev1_*.md5 $(REV1_RESULTS) $(REV1_REPORTS)

# Write release 1.0's abstract the same way, and compare it with the revision
# 1 abstract, pins, antenna figures and lane pin order included
REV1_LEF_1_0 = $(REV1_BUILD)/handoff_1_0
.PHONY: tia_tile-rev1-lef-compare
tia_tile-rev1-lef-compare:
	$(MAKE) --no-print-directory TILE_FINAL_VARIANT=eco HANDOFF_DIR=$(REV1_LEF_1_0) $(REV1_LEF_1_0)/tia_tile.lef
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/tia_tile.lef
	@if cmp -s $(REV1_LEF_1_0)/tia_tile.lef $(HANDOFF_DIR)/tia_tile.lef; then \
		echo "LEF PASS: the revision 1 abstract equals release 1.0's ($(HANDOFF_DIR)/tia_tile.lef)"; \
	else \
		diff $(REV1_LEF_1_0)/tia_tile.lef $(HANDOFF_DIR)/tia_tile.lef | head -40; \
		echo "LEF FAIL: the revision 1 abstract differs from release 1.0's"; exit 1; \
	fi
