# Flat tile loading for sta

# Take the corner, mode, files and report from the environment
foreach name {FLAT_CORNER FLAT_MODE FLAT_LIBERTY FLAT_SDC FLAT_TILE_NETLIST FLAT_TILE_SPEF \
    FLAT_CHANNEL_NETLIST FLAT_CHANNEL_SPEF FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "tile_flat.tcl: $name is not set"
    exit 1
  }
}
set ::flat_corner $::env(FLAT_CORNER)
set ::flat_mode $::env(FLAT_MODE)
set ::flat_missing {}
set ::flat_partitions {u_channel0 u_channel1 u_channel2 u_channel3}

# Note a missing input, which the report carries and the judge fails on
proc flat_require {file_name what} {
  if {[file exists $file_name] && [file size $file_name] > 0} {
    return 1
  }
  lappend ::flat_missing "$what ($file_name)"
  puts "Missing $what: $file_name"
  return 0
}

# Write the report: a header, then one figure a line, then a line for each missing input
proc flat_report {header figures} {
  set output [open $::env(FLAT_REPORT) w]
  foreach line $header {
    puts $output "# $line"
  }
  foreach {name value} $figures {
    puts $output [format "%-28s %s" $name $value]
  }
  foreach what $::flat_missing {
    puts $output "missing $what"
  }
  close $output
  puts "Wrote $::env(FLAT_REPORT)"
}

# Stop early with a report of what is missing
proc flat_stop {header} {
  flat_report $header {}
  exit 1
}

set header [list "Flat tia_tile, mode $::flat_mode, $::flat_corner corner" \
  "Tile [file tail $::env(FLAT_TILE_NETLIST)] with [file tail $::env(FLAT_TILE_SPEF)], partition [file tail $::env(FLAT_CHANNEL_NETLIST)] with [file tail $::env(FLAT_CHANNEL_SPEF)]"]
puts "Loading the flat tile for mode $::flat_mode at the $::flat_corner corner"

# Load one corner only, so that every delay comes from it
define_corners $::flat_corner
foreach library $::env(FLAT_LIBERTY) {
  if {[flat_require $library "Liberty"]} {
    read_liberty -corner $::flat_corner $library
  }
}

# Read both levels' netlists and link the tile with the partition's netlist in
# each instance, so that paths run through the partitions' own cells
if {![flat_require $::env(FLAT_TILE_NETLIST) "tile netlist"]} {
  flat_stop $header
}
if {![flat_require $::env(FLAT_CHANNEL_NETLIST) "partition netlist"]} {
  flat_stop $header
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_CHANNEL_NETLIST)
link_design tia_tile
foreach instance $::flat_partitions {
  set cell [get_cells $instance]
  if {[get_property $cell is_hierarchical] ne "1"} {
    puts "$instance is not linked to the partition netlist"
    lappend ::flat_missing "partition netlist in $instance"
    flat_stop $header
  }
}
puts "Linked [llength [get_cells -hierarchical *]] cells"

# Read the tile's wires, and the partition's in each instance, ahead of the
# constraints as sign-off does
source [file join [file dirname [info script]] .. flow platform corner_spef.tcl]
set flat_spef_dir [file join [file dirname $::env(FLAT_REPORT)] parasitics]
if {[flat_require $::env(FLAT_TILE_SPEF) "tile parasitics"]} {
  read_corner_spef $::env(FLAT_TILE_SPEF) $::flat_corner $flat_spef_dir/tia_tile
}
if {[flat_require $::env(FLAT_CHANNEL_SPEF) "partition parasitics"]} {
  foreach instance $::flat_partitions {
    read_corner_spef $::env(FLAT_CHANNEL_SPEF) $::flat_corner $flat_spef_dir/tia_channel -path $instance
  }
}

# Read the constraints in the chosen mode, with the trees built
set ::SIGNOFF_MODE $::flat_mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

set_propagated_clock [all_clocks]

# Apply the partition's own crossing bounds in every instance. The tile's
# constraints name the partition pins, which are no endpoints here, so the
# lane reset is bounded from the tile pin, its 1.0 ns at the tile and 3.0 ns
# inside the partition.
if {$::flat_mode eq "func"} {
  foreach instance $::flat_partitions {
    set lane [string index $instance end]
    set reset_sync [get_pins -quiet $instance/u_fwd_reset_sync/stage*/RESET_B]
    set entries [get_pins -quiet $instance/u_lane_capture/entry*.entry_*/CLK]
    set read_register [get_pins -quiet [list $instance/u_lane_fifo/read_data*/D \
      $instance/u_lane_fifo/read_lap*/D $instance/u_lane_fifo/read_error*/D]]
    set valid_sync [get_pins -quiet $instance/u_lane_fifo/u_valid_sync/stage1*/D]
    puts [format "%s: %d lane reset pins, %d entries, %d read register pins, %d valid pins" $instance \
      [llength $reset_sync] [llength $entries] [llength $read_register] [llength $valid_sync]]
    if {![llength $reset_sync] || ![llength $entries] || ![llength $read_register] || ![llength $valid_sync]} {
      lappend ::flat_missing "partition crossing pins in $instance"
      continue
    }

    # The lane reset is asynchronous to fwd_clk and resolved by its synchronizer
    set_max_delay 4.0 -ignore_clock_latency -from [get_ports fwd_rst_n$lane] -to $reset_sync
    set_false_path -hold -from [get_ports fwd_rst_n$lane] -to $reset_sync

    # The read register takes an entry at least 4.7 ns after its write, and the
    # entry holds its word for eight forwarded cycles
    set_max_delay 3.0 -ignore_clock_latency -from $entries -to $read_register
    set_false_path -hold -from $entries -to $read_register

    # The valid bit crosses through a two-flop synchronizer
    set_max_delay 3.0 -ignore_clock_latency -from $entries -to $valid_sync
    set_false_path -hold -from $entries -to $valid_sync
  }
}
sta::worst_slack_cmd max

# Return {clock {early late}} for the rising edges that reach a pin, in ns
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {![dict exists $found $clock $side]} {
        dict set found $clock $side $time
      } else {
        dict set found $clock $side [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
    }
    $paths finish
  }
  return [dict map {clock times} $found {list [dict get $times min] [dict get $times max]}]
}

# Return {pin early late} for the register clock pins and other listed pins that a clock reaches
proc clock_sinks {clock extra_pins} {
  set rows {}
  set seen {}
  foreach pin [concat [all_registers -clock_pins] $extra_pins] {
    set name [get_full_name $pin]
    if {[dict exists $seen $name] || [string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    dict set seen $name 1
    set arrivals [clock_arrivals $pin]
    if {[dict exists $arrivals $clock]} {
      lappend rows [list $pin {*}[dict get $arrivals $clock]]
    }
  }
  return $rows
}
