# SDF of one routed level at one corner

foreach library $::env(SDF_LIBERTY) {
  read_liberty $library
}
read_db $::env(SDF_DATABASE)
read_sdc $::env(SDF_CONSTRAINTS)
read_spef $::env(SDF_PARASITICS)
set_propagated_clock [all_clocks]

# Write nominal delays. The constraints' 5% derates are a timing margin, not a delay of the layout.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
write_sdf -no_timestamp -include_typ -divider / $::env(SDF_OUTPUT)
puts "Wrote $::env(SDF_OUTPUT)"

# Return the earliest or latest rising arrival over a list of pins, in ns
proc clock_arrival {pins side} {
  set times {}
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path ne "NULL" && $path ne ""} {
      lappend times [sta::time_sta_ui [$path arrival]]
    }
  }
  if {[llength $times] != [llength $pins] || ![llength $pins]} {
    error "clock arrival found at [llength $times] of [llength $pins] pins"
  }
  return [tcl::mathfunc::$side {*}$times]
}

# Report the clock arrivals that the release rule needs, at the level's own pins
if {[info exists ::env(SDF_INSERTION)]} {
  sta::worst_slack_cmd max
  set output [open $::env(SDF_INSERTION) w]
  if {[get_cells -quiet u_channel0] ne ""} {
    foreach lane {0 1 2 3} {
      puts $output [format "u_channel%d_core_clk_min_ns %.3f" $lane [clock_arrival [get_pins u_channel$lane/core_clk] min]]
      puts $output [format "u_channel%d_fwd_clk_max_ns %.3f" $lane [clock_arrival [get_pins u_channel$lane/fwd_clk] max]]
    }
  } else {
    set read_register [get_pins [list u_lane_fifo/read_data*/CLK u_lane_fifo/read_lap*/CLK u_lane_fifo/read_error*/CLK]]
    set entries [get_pins u_lane_capture/entry*.entry_*/CLK]
    puts $output [format "read_register_min_ns %.3f" [clock_arrival $read_register min]]
    puts $output [format "read_register_pins %d" [llength $read_register]]
    puts $output [format "entry_max_ns %.3f" [clock_arrival $entries max]]
    puts $output [format "entry_pins %d" [llength $entries]]
  }
  close $output
  puts "Wrote $::env(SDF_INSERTION)"
}
