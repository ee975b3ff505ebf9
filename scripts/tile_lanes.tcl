# Forwarded-clock lanes of the flat tile at one corner

# Remove the last bit table first, so that a failed session leaves none
set bits_report [file rootname $::env(FLAT_REPORT)]_bits.rpt
file delete $bits_report

source [file join [file dirname [info script]] tile_flat.tcl]
source [file join [file dirname [info script]] clock_skew.tcl]

proc column {rows index function} {
  return [tcl::mathfunc::$function {*}[lmap row $rows {lindex $row $index}]]
}

# Return the early and late data arrival at a pin over both edges, in ns
proc data_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach edge {rise fall} {
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
      if {$path eq "NULL" || $path eq ""} {
        error "No $side $edge arrival at [get_full_name $pin]"
      }
      dict lappend times $side [sta::time_sta_ui [$path arrival]]
    }
  }
  return [list [tcl::mathfunc::min {*}[dict get $times min]] [tcl::mathfunc::max {*}[dict get $times max]]]
}

# Take the specification's lane limits from the target, which judges the same figures
foreach name {LANE_SKEW_LIMIT LANE_INSERTION_LIMIT LANE_SPREAD_LIMIT} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    puts "tile_lanes.tcl: $name is not set"
    exit 1
  }
}
set skew_limit $::env(LANE_SKEW_LIMIT)
set insertion_limit $::env(LANE_INSERTION_LIMIT)
set spread_limit $::env(LANE_SPREAD_LIMIT)

# Name the lane bits in report order
set lane_bits {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend lane_bits "data\[$bit\]"
}
lappend lane_bits marker

set figures {}
set bit_rows {}
lappend header "Insertion is the latest late arrival with derates. Skew is the worst pair's late arrival less its early arrival, less the early/late difference on the clock path the two share (common path pessimism removed)." \
  "Data spread is the latest pin-to-flop delay less the earliest over the lane"
foreach instance $::flat_partitions {
  set lane [string index $instance end]
  set clock fwd_clk$lane
  puts "Measuring lane $lane in $instance"

  # Measure the whole tree and the capture register's own branch, one flop for each lane bit
  set tree [clock_sinks $clock {}]
  set capture {}
  foreach pin [get_pins -quiet $instance/u_lane_capture/capture_*/CLK] {
    set flop [get_full_name [get_cells -of_objects $pin]]
    if {![regexp {capture_(data\[[0-9]+\]|marker)} $flop -> bit] || $bit ni $lane_bits} {
      lappend ::flat_missing "lane bit for the capture flop $flop"
      continue
    }
    if {[dict exists $capture $bit]} {
      lappend ::flat_missing "one capture flop for lane $lane bit $bit, found a second one $flop"
      continue
    }
    set arrivals [clock_skew::record $pin $clock]
    if {![llength $arrivals]} {
      lappend ::flat_missing "one $clock path to [get_full_name $pin]: [join [clock_skew::problems] {, }]"
      continue
    }
    lassign $arrivals early late
    dict set capture $bit [list $flop $early $late [expr {($early + $late) / 2.0}] $pin]
  }
  foreach bit $lane_bits {
    if {![dict exists $capture $bit]} {
      lappend ::flat_missing "lane $lane bit $bit: no capture flop on $clock in $instance"
    }
  }
  if {![dict size $capture] || ![llength $tree]} {
    lappend ::flat_missing "$clock tree and capture flops in $instance"
    foreach bit $lane_bits {
      lappend bit_rows [list $instance $bit missing]
    }
    continue
  }

  # Measure each lane bit from its tile pin to the capture flop
  set rows {}
  foreach bit $lane_bits {
    if {![dict exists $capture $bit]} {
      continue
    }
    lassign [dict get $capture $bit] flop early late nominal pin
    lassign [data_arrival [get_pins $flop/D]] flop_early flop_late
    lassign [data_arrival [sta::get_port_pin [get_ports lane${lane}_$bit]]] pin_early pin_late
    set skew 0.0
    foreach other [dict values $capture] {
      set skew [expr {max($skew, [clock_skew::pair $pin [lindex $other 4] $clock])}]
    }
    dict set rows $bit [list $early $late $nominal [expr {$flop_early - $pin_early}] [expr {$flop_late - $pin_late}] \
      [get_property [get_pins $flop/D] slack_min] $skew]
  }

  # Hold each bit to its worst pair in the lane and to the lane's earliest data delay
  set measured [dict values $rows]
  set earliest_data [column $measured 3 min]
  foreach bit $lane_bits {
    if {![dict exists $rows $bit]} {
      lappend bit_rows [list $instance $bit missing]
      continue
    }
    lassign [dict get $rows $bit] early late nominal delay_min delay_max hold_slack skew
    set spread [expr {$delay_max - $earliest_data}]
    set verdict [expr {$skew <= $skew_limit && $late <= $insertion_limit && $spread <= $spread_limit ? "pass" : "FAIL"}]
    lappend bit_rows [list $instance $bit $verdict $nominal $skew $late $delay_min $delay_max $spread $hold_slack]
  }

  set capture_rows [dict values $capture]
  set worst [clock_skew::worst [lmap row $capture_rows {lindex $row 4}] $clock]
  lappend header {*}[clock_skew::describe lane$lane $worst]
  lappend figures \
    lane${lane}_fwd_sinks [llength $tree] \
    lane${lane}_insertion_ns [format %.3f [column $tree 2 max]] \
    lane${lane}_capture_flops [llength $capture_rows] \
    lane${lane}_capture_insertion_ns [format %.3f [column $capture_rows 2 max]] \
    lane${lane}_capture_skew_ns [format %.3f [dict get $worst skew]] \
    lane${lane}_data_delay_min_ns [format %.3f $earliest_data] \
    lane${lane}_data_delay_max_ns [format %.3f [column $measured 4 max]] \
    lane${lane}_data_spread_ns [format %.3f [expr {[column $measured 4 max] - $earliest_data}]] \
    lane${lane}_hold_slack_ns [format %.3f [column $measured 5 min]]
}

# Write one row for each instance and lane bit, tab-separated
set output [open $bits_report w]
puts $output "# Lane bits of the flat tia_tile, mode $::flat_mode, $::flat_corner corner"
puts $output "# [lindex $header 1]"
puts $output "# Arrival is the nominal arrival of the forwarded clock at the capture flop, the mean of its early and late arrival with derates"
puts $output "# Skew is the bit's late arrival less the earliest early arrival over the lane's capture flops, less the early/late difference on the clock path the two share (limit $skew_limit ns)"
puts $output "# Insertion is the latest arrival with derates (limit $insertion_limit ns)"
puts $output "# Delay min and max are the earliest and latest pin-to-flop data delay with derates"
puts $output "# Spread is the bit's latest delay less the lane's earliest delay (limit $spread_limit ns)"
puts $output [join {instance bit corner check arrival_ns skew_ns insertion_ns delay_min_ns delay_max_ns spread_ns hold_slack_ns} "\t"]
foreach row $bit_rows {
  lassign $row instance bit verdict
  set values [lmap value [lrange $row 3 end] {format %.3f $value}]
  if {$verdict eq "missing"} {
    set values [lrepeat 7 -]
  }
  puts $output [join [list $instance $bit $::flat_corner $verdict {*}$values] "\t"]
}
close $output
puts "Wrote $bits_report with [llength $bit_rows] lane bits"

flat_report $header $figures
if {[llength $::flat_missing]} {
  exit 1
}
