# Global placement follow-up

set finish_dir [file dirname [info script]]
if {[llength $::env(MAIN_REGION_MODULES)]} {
  source [file join $finish_dir main_region.tcl]
}

source [file join $finish_dir scan_stitch.tcl]

# Repair the nets into the spare flops while a buffer can still go in front of
# their pins, since the placement repair cannot buffer a net with a dont_touch
# load. Their outputs are kept, so that no spare flop is sized.
set spare_flops [get_cells -hierarchical {g_spare*/u_flop u_fwd_spare/u_flop*}]
set spare_outputs [get_nets -of_objects [get_pins -of_objects $spare_flops -filter "direction == output"]]
set_dont_touch $spare_outputs
estimate_parasitics -placement
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN) -match_cell_footprint
unset_dont_touch $spare_outputs

# Keep the stitched spare flops from the placement repair, which sized one at a
# chain's end and left it overlapping its group
set_dont_touch $spare_flops
puts "Kept [llength $spare_flops] stitched spare flops"
