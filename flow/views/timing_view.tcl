# Partition timing view at one corner

read_db $::env(VIEW_DATABASE)

# Load only this corner's cells, so that every arc comes from it
define_corners $::env(VIEW_CORNER)
foreach library $::env(VIEW_LIBERTY) {
  read_liberty -corner $::env(VIEW_CORNER) $library
}

# Read the extracted wires of a routed partition ahead of the constraints, as
# sign-off does, scaled to the corner as sign-off scales them, else estimate
# them from the placement
source $::env(LAYER_PARASITICS_FILE)
if {$::env(VIEW_SPEF) ne ""} {
  source [file join [file dirname [info script]] .. platform corner_spef.tcl]
  read_corner_spef $::env(VIEW_SPEF) $::env(VIEW_CORNER) $::env(VIEW_SPEF_DIR)
} else {
  estimate_parasitics -placement
}

# Leave the clock ports undriven while the constraints are read, because
# write_timing_model counts a clock port's driving cell into every arc
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set objects [lindex $args end]
  set kept {}
  foreach port [get_ports $objects] {
    if {![dict exists $clock_ports [get_full_name $port]]} {
      lappend kept $port
    }
  }
  if {[llength $kept]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
set ::SIGNOFF_MODE func
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Give the clock ports the slew that the tile's clock buffers drive them with.
# Written from an ideal edge, the view left out the 21 ps that T6's 43 ps slew
# at fwd_clk added to the lane's capture clock.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] ne ""} {
      lappend clock_ports [get_ports [get_full_name $source]]
    }
  }
}
set_input_transition $::env(VIEW_CLOCK_TRANSITION) $clock_ports
puts "Clock ports [lsort -unique [lmap port $clock_ports {get_full_name $port}]] at $::env(VIEW_CLOCK_TRANSITION) ns slew"

# Propagate clocks once a tree exists
if {$::env(VIEW_CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}

# Keep the partition's own clock insertion in its arcs, and no source latency
set_clock_latency -source 0 [all_clocks]

puts "Writing the $::env(VIEW_CORNER) timing view of $::env(VIEW_DESIGN) from $::env(VIEW_DATABASE)"
write_timing_model -library_name $::env(VIEW_DESIGN)_$::env(VIEW_CORNER) -cell_name $::env(VIEW_DESIGN) $::env(VIEW_OUTPUT)
