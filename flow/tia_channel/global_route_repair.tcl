# Repair after global routing

# Repair slew, fanout and timing again, because the antenna diodes and the
# rerouted nets come after the flow's own repair in this stage. Leave slew and
# capacitance margin for the diodes that the repair of the rerouted nets adds.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN) -match_cell_footprint
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_final_repair.rpt

# Protect the nets that the repair rerouted
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
estimate_parasitics -global_routing

# Repair setup again on the final global routes. The hold repair, the
# legalization and the rerouting after the first repair took P21's worst path
# from +0.30 to +0.11 ns, and detailed routing then lost 0.16 ns more.
for {set round 1} {$round <= $::env(GRT_SETUP_ROUNDS)} {incr round} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "Setup round %d after global routing starts at %.3f ns" $round $worst]
  if {$worst >= $::env(SETUP_SLACK_MARGIN)} {
    break
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_setup_round$round.rpt
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
  estimate_parasitics -global_routing
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final.log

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

# Keep the spare flops again through routing
source [file join [file dirname [info script]] spares.tcl]
set spare_block [ord::get_db_block]
set spare_flops [lmap cells [dict values [spare_groups $spare_block]] {dict get $cells u_flop}]
lappend spare_flops {*}[lmap name {u_flop0 u_flop1} {dict get [spare_pair $spare_block] $name}]
set spare_masters [lsort -unique [lmap flop $spare_flops {[$flop getMaster] getName}]]
if {$spare_masters ne "sg13g2_sdfrbpq_1"} {
  error "Spare flops changed master in global routing's repairs: $spare_masters"
}
foreach flop $spare_flops {
  $flop setDoNotTouch 1
}
puts "Kept [llength $spare_flops] spare flops, all sg13g2_sdfrbpq_1"
