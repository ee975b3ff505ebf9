# Routed timing at one corner

# Take the database, parasitics, corner, Liberty files, constraints and report from the environment.
# Without ROUTED_SPEF, wires are estimated from the global routes with the layer file ROUTED_LAYER_RC.
foreach name {ROUTED_DB ROUTED_CORNER ROUTED_LIBERTY ROUTED_SDC ROUTED_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "routed_timing.tcl: $name is not set"
  }
}
set corner $::env(ROUTED_CORNER)
set mode [expr {[info exists ::env(ROUTED_MODE)] && $::env(ROUTED_MODE) ne "" ? $::env(ROUTED_MODE) : "func"}]
file delete $::env(ROUTED_REPORT)
puts "Timing $::env(ROUTED_DB) in mode $mode at the $corner corner"

# Load one corner only, as sign-off does
define_corners $corner
foreach library $::env(ROUTED_LIBERTY) {
  read_liberty -corner $corner $library
}
read_db $::env(ROUTED_DB)

# Read the flow's extraction with sign-off's capacitance scale for the corner,
# ahead of the constraints, whose port budgets take the clock arrival at read time
set spef [expr {[info exists ::env(ROUTED_SPEF)] ? $::env(ROUTED_SPEF) : ""}]
if {$spef ne ""} {
  source [file join [file dirname [info script]] .. flow platform corner_spef.tcl]
  read_corner_spef $spef $corner [file join [file dirname $::env(ROUTED_REPORT)] parasitics]
  set parasitics "[file tail $spef] scaled to the $corner corner"
} else {
  source $::env(ROUTED_LAYER_RC)
  estimate_parasitics -global_routing
  set parasitics "global routes estimated with [file tail $::env(ROUTED_LAYER_RC)]"
}
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(ROUTED_SDC)
set_propagated_clock [all_clocks]

# Show nets that the extraction missed
report_parasitic_annotation

# Worst slack and its endpoint on each side
proc worst_path {side} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return [list NaN none]
  }
  set path [lindex $ends 0]
  return [list [format %.4f [sta::time_sta_ui [$path slack]]] [get_full_name [$path pin]]]
}
lassign [worst_path max] setup setup_end
lassign [worst_path min] hold hold_end
puts "Worst setup $setup ns at $setup_end, worst hold $hold ns at $hold_end"

# Worst capacitance against its limit, from the checker's own report
set capacitance_report [file rootname $::env(ROUTED_REPORT)].capacitance
report_check_types -max_capacitance -digits 4 > $capacitance_report
set input [open $capacitance_report]
set checked [read $input]
close $input
if {![regexp -line {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $checked -> pin limit load slack]} {
  error "routed_timing.tcl: no capacitance check in $capacitance_report"
}
set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
set driver [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
puts "Worst capacitance slack $slack pF: $load pF against $limit pF at $pin ($driver) on $net"

# Write the figures, and what they came from
set output [open $::env(ROUTED_REPORT) w]
puts $output "# [file tail $::env(ROUTED_DB)] with $parasitics, mode $mode"
puts $output [format "%-24s %s" setup_ns $setup]
puts $output [format "%-24s %s" hold_ns $hold]
puts $output [format "%-24s %s" capacitance_slack_pf $slack]
puts $output [format "%-24s %s" capacitance_pf $load]
puts $output [format "%-24s %s" capacitance_limit_pf $limit]
puts $output "# setup endpoint $setup_end"
puts $output "# hold endpoint $hold_end"
puts $output "# capacitance at $pin ($driver) on net $net"
close $output
puts "Wrote $::env(ROUTED_REPORT)"
