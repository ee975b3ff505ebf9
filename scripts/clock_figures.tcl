# Clock and lane figures at one corner

source [file join [file dirname [info script]] .. flow tia_channel scan.tcl]
source [file join [file dirname [info script]] clock_skew.tcl]

# Take the database, corner, Liberty files, parasitics and report folder from the environment
foreach name {FIGURES_DB FIGURES_CORNER FIGURES_LIBERTY FIGURES_SDC FIGURES_DIR LAYER_PARASITICS_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_figures.tcl: $name is not set"
  }
}
set corner $::env(FIGURES_CORNER)

# Remove the last reports first, so that a failed session leaves none
file delete $::env(FIGURES_DIR)/clocks_$corner.rpt $::env(FIGURES_DIR)/lanes_$corner.rpt

set spef [expr {[info exists ::env(FIGURES_SPEF)] ? $::env(FIGURES_SPEF) : ""}]
puts "Measuring clocks of $::env(FIGURES_DB) at the $corner corner"

# Load one corner only, so that every delay comes from it
define_corners $corner
foreach library $::env(FIGURES_LIBERTY) {
  read_liberty -corner $corner $library
}
read_db $::env(FIGURES_DB)
source $::env(LAYER_PARASITICS_FILE)
if {$spef ne ""} {
  source [file join [file dirname [info script]] .. flow platform corner_spef.tcl]
  read_corner_spef $spef $corner [file join $::env(FIGURES_DIR) parasitics]
  set parasitics "extracted ([file tail $spef], capacitance scaled to $corner)"
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)
set_propagated_clock [all_clocks]
if {$spef eq ""} {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::worst_slack_cmd max

# Return a pin's early or late arrival of a rising edge, in ns
proc arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || $path eq ""} {
    error "No $side arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Collect the clock pins of each domain's sinks: flops and SRAM clock pins,
# found by tracing each pin's clock net up to core_clk or the forwarded-clock mux
proc sink_pins {domain} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} {
      set names CLK
    } elseif {[[$inst getMaster] isBlock]} {
      set names {A_CLK B_CLK}
    } else {
      continue
    }
    foreach name $names {
      set iterm [$inst findITerm $name]
      if {[clock_domain $iterm] eq $domain} {
        lappend pins [get_pins "[$inst getName]/$name"]
      }
    }
  }
  if {![llength $pins]} {
    error "No $domain clock sinks"
  }
  return $pins
}

# Measure early, late and nominal clock arrivals over a set of pins, and
# record each pin's clock path for the skew
proc latencies {pins clock} {
  set rows {}
  foreach pin $pins {
    set found [clock_skew::record $pin $clock]
    if {![llength $found]} {
      error "No $clock arrival at [get_full_name $pin]: [join [clock_skew::problems] {, }]"
    }
    lassign $found early late
    lappend rows [list [get_full_name $pin] $early $late [expr {($early + $late) / 2.0}] $pin]
  }
  return $rows
}

# Find the worst pair over measured rows
proc worst_pair {rows clock} {
  return [clock_skew::worst [lmap row $rows {lindex $row 4}] $clock]
}

proc column {rows index function} {
  return [tcl::mathfunc::$function {*}[lmap row $rows {lindex $row $index}]]
}

proc write_report {file_name header figures details} {
  set output [open $file_name w]
  foreach line $header {
    puts $output "# $line"
  }
  foreach {name value} $figures {
    puts $output [format "%-24s %s" $name $value]
  }
  foreach line $details {
    puts $output "# $line"
  }
  close $output
  puts "Wrote $file_name"
}

set header [list "Source [file tail $::env(FIGURES_DB)], $corner corner, parasitics $parasitics" \
  "Insertion is the latest late arrival with derates. Skew is the worst pair's late arrival less its early arrival, less the early/late difference on the clock path the two share (common path pessimism removed)."]
file mkdir $::env(FIGURES_DIR)

# Measure the core clock at every flop and SRAM clock pin
set core [latencies [sink_pins core] core_clk]
set srams [lsearch -all -inline -regexp -index 0 $core {/[AB]_CLK$}]
set core_insertion [column $core 2 max]
set core_worst [worst_pair $core core_clk]
set details [clock_skew::describe core $core_worst]
foreach row [lrange [lsort -real -index 1 $core] 0 2] {
  lappend details [format "earliest early %s %.3f" [lindex $row 0] [lindex $row 1]]
}
foreach row [lrange [lsort -real -decreasing -index 2 $core] 0 2] {
  lappend details [format "latest late %s %.3f" [lindex $row 0] [lindex $row 2]]
}
foreach row $srams {
  lappend details [format "sram %s %.3f" [lindex $row 0] [lindex $row 3]]
}
write_report $::env(FIGURES_DIR)/clocks_$corner.rpt $header [list \
  corner $corner \
  core_sinks [llength $core] \
  sram_clock_pins [llength $srams] \
  core_insertion_ns [format %.3f $core_insertion] \
  core_insertion_min_ns [format %.3f [column $core 1 min]] \
  core_skew_ns [format %.3f [dict get $core_worst skew]] \
  sram_arrival_min_ns [format %.3f [column $srams 3 min]] \
  sram_arrival_max_ns [format %.3f [column $srams 3 max]]] $details

# Measure the forwarded clock at the capture flops and over the whole tree
set capture_pins [get_pins u_lane_capture/capture_*/CLK]
set capture [latencies $capture_pins fwd_clk]
set fwd [latencies [sink_pins fwd] fwd_clk]
set capture_worst [worst_pair $capture fwd_clk]
set entries [lsearch -all -inline -glob -index 0 $fwd {u_lane_capture/entry*}]

# Measure each lane bit's delay from its pin to the capture flop, as the
# difference of the arrivals at the flop and at the pin
set delays {}
set details [clock_skew::describe capture $capture_worst]
foreach pin $capture_pins {
  set flop [get_full_name [get_cells -of_objects $pin]]
  if {![regexp {capture_(data\[[0-9]+\]|marker)} $flop -> bit]} {
    error "No lane pin for $flop"
  }
  set port [sta::get_port_pin [get_ports lane_$bit]]
  set data [get_pins $flop/D]
  set early [expr {[arrival $data min] - [arrival $port min]}]
  set late [expr {[arrival $data max] - [arrival $port max]}]
  lappend delays [list $flop $early $late]
  lappend details [format "bit %s data %.3f %.3f clock %.3f" $flop $early $late [lindex [lsearch -exact -inline -index 0 $capture [get_full_name $pin]] 3]]
}
set spread [expr {[column $delays 2 max] - [column $delays 1 min]}]
set hold_slack [tcl::mathfunc::min {*}[lmap row $delays {get_property [get_pins [lindex $row 0]/D] slack_min}]]
write_report $::env(FIGURES_DIR)/lanes_$corner.rpt $header [list \
  corner $corner \
  capture_flops [llength $capture] \
  capture_insertion_ns [format %.3f [column $capture 2 max]] \
  capture_insertion_min_ns [format %.3f [column $capture 1 min]] \
  capture_skew_ns [format %.3f [dict get $capture_worst skew]] \
  data_delay_min_ns [format %.3f [column $delays 1 min]] \
  data_delay_max_ns [format %.3f [column $delays 2 max]] \
  data_spread_ns [format %.3f $spread] \
  lane_hold_slack_ns [format %.3f $hold_slack] \
  entry_insertion_ns [format %.3f [column $entries 2 max]] \
  fwd_insertion_ns [format %.3f [column $fwd 2 max]]] $details
