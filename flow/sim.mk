# Scan shift and four-state reset simulations

SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# The revision 1 tile is simulated from its own synthesis, chains and patched
# RTL, release 1.0's from the base variant
SIM_TILE_VARIANT = $(if $(filter rev1,$(TILE_FINAL_VARIANT)),rev1,base)
SIM_TILE_RTL = $(if $(filter rev1,$(TILE_FINAL_VARIANT)),$(SIM_ROOT)/$(or $(BUILD),build)/eco/rev1/rtl)

.PHONY: tia_channel-scan-sim tia_tile-scan-sim tia_channel-xsim tia_tile-xsim

# Shift through every chain of the latest scan-inserted netlist. SCAN_CHANNEL_NETLIST,
# SCAN_TILE_NETLIST and SCAN_TILE_CHAINS take other inputs, and
# SCAN_PLUSARGS=+resets_inactive holds the resets released during the shift.
tia_channel-scan-sim tia_tile-scan-sim: %-scan-sim:
	BUILD=$(or $(BUILD),build) TILE_RESULTS_VARIANT=$(SIM_TILE_VARIANT) tclsh $(SIM_ROOT)/scripts/scan_shift.tcl $*

# Check the outputs after reset in RTL and in the synthesized netlist. A file in
# XSIM_RTL_DIR replaces the RTL file of the same name.
tia_channel-xsim:
	BUILD=$(or $(BUILD),build) tclsh $(SIM_ROOT)/scripts/reset_xsim.tcl tia_channel

tia_tile-xsim:
	BUILD=$(or $(BUILD),build) TILE_RESULTS_VARIANT=$(SIM_TILE_VARIANT) XSIM_RTL_DIR=$(or $(XSIM_RTL_DIR),$(SIM_TILE_RTL)) \
		tclsh $(SIM_ROOT)/scripts/reset_xsim.tcl tia_tile
