# Core clock insertion and skew across the flat tile

source [file join [file dirname [info script]] tile_flat.tcl]
source [file join [file dirname [info script]] clock_skew.tcl]

# Return a pin's early or late arrival of a rising edge, in ns
proc arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || $path eq ""} {
    error "No $side arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc column {rows index function} {
  return [tcl::mathfunc::$function {*}[lmap row $rows {lindex $row $index}]]
}

# Collect every clock pin that core_clk reaches, less the clock gates, with
# the SRAM clock pins, which are no registers to the timer
set srams [get_cells -hierarchical -filter "ref_name == $::env(FLAT_SRAM)" *]
set sram_pins {}
foreach sram $srams {
  lappend sram_pins {*}[get_pins -of_objects $sram -filter "name == A_CLK || name == B_CLK"]
}
set sinks [clock_sinks core_clk $sram_pins]
puts "Measuring core_clk at [llength $sinks] clock pins of [llength $srams] SRAMs and the registers"

# Group the arrivals into the top and each partition, and record each sink's
# clock path
set rows {}
foreach sink $sinks {
  lassign $sink pin early late
  set name [get_full_name $pin]
  if {![llength [clock_skew::record $pin core_clk]]} {
    lappend ::flat_missing "one clock path to $name: [join [clock_skew::problems] {, }]"
    continue
  }
  set group top
  regexp {^(u_channel[0-3])/} $name -> group
  lappend rows [list $name $early $late [expr {($early + $late) / 2.0}] $group $pin]
}
if {![llength $rows]} {
  lappend ::flat_missing "core_clk sinks"
  flat_stop $header
}

# Judge skew on the worst pair, its late arrival less the other's early
# arrival, less the early/late difference where their clock paths part
set worst [clock_skew::worst [lmap row $rows {lindex $row 5}] core_clk]
set figures [list \
  core_clock_pins [llength $rows] \
  sram_clock_pins [llength [lsearch -all -regexp -index 0 $rows {/[AB]_CLK$}]] \
  insertion_ns [format %.3f [column $rows 2 max]] \
  skew_ns [format %.3f [dict get $worst skew]]]
set pairs [clock_skew::describe tile $worst]
foreach group [concat top $::flat_partitions] {
  set members [lsearch -all -inline -exact -index 4 $rows $group]
  if {![llength $members]} {
    lappend ::flat_missing "core_clk sinks in $group"
    continue
  }
  set group_worst [clock_skew::worst [lmap row $members {lindex $row 5}] core_clk]
  lappend pairs {*}[clock_skew::describe $group $group_worst]
  lappend figures ${group}_sinks [llength $members] \
    ${group}_arrival_min_ns [format %.3f [column $members 1 min]] \
    ${group}_arrival_max_ns [format %.3f [column $members 2 max]] \
    ${group}_insertion_ns [format %.3f [column $members 2 max]] \
    ${group}_skew_ns [format %.3f [dict get $group_worst skew]]
}

# Measure the trunk to each partition, at the first cells inside behind its clock pin
foreach instance $::flat_partitions {
  set inside {}
  foreach pin [get_pins -of_objects [get_nets $instance/core_clk]] {
    if {[string match $instance/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
      lappend inside [arrival $pin max]
    }
  }
  if {![llength $inside]} {
    lappend ::flat_missing "cells behind $instance/core_clk"
    continue
  }
  lappend figures ${instance}_pin_ns [format %.3f [tcl::mathfunc::max {*}$inside]]
}
lappend header "Insertion is the latest late arrival with derates. Skew is the worst pair's late arrival less its early arrival, less the early/late difference on the clock path the two share (common path pessimism removed). Arrival min and max are the earliest early and the latest late arrival."
lappend header {*}$pairs
foreach row [lrange [lsort -real -index 1 $rows] 0 2] {
  lappend header [format "earliest early %s %.3f" [lindex $row 0] [lindex $row 1]]
}
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 2] {
  lappend header [format "latest late %s %.3f" [lindex $row 0] [lindex $row 2]]
}
flat_report $header $figures
if {[llength $::flat_missing]} {
  exit 1
}
