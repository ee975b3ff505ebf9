# Repair after global routing
#
# The flow's own repair at this stage is left out (SKIP_INCREMENTAL_REPAIR),
# since its incremental reroute does not allow congestion: it reroutes the
# nets around an overflow up to 30 times before it stops (GRT-0232), and on
# one track of overflow it ran for over 13 minutes. Without any repair, T5's
# global route read -0.52 ns of setup at slow and 8 capacitance violations.
# This repair is the same, with the incremental reroute allowed to end on
# single overflows, which the detailed router clears.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
repair_timing_helper
detailed_placement
check_placement -verbose
source [file join [file dirname [info script]] connect_supplies.tcl]
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# Protect the nets that the repair changed
if {[info exists ::env(MAX_REPAIR_ANTENNAS_ITER_GRT)] && $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) ne ""} {
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
} else {
  repair_antennas
}
check_placement -verbose
source [file join [file dirname [info script]] connect_supplies.tcl]
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final.log
estimate_parasitics -global_routing

# Report the slack at each corner
set report [open $::env(REPORTS_DIR)/5_1_repaired.rpt w]
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  puts $report [format "%-5s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $name \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/5_1_repaired.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The guides that detailed routing reads
write_guides $::env(RESULTS_DIR)/route.guide
