# Tile timing view against flat timing

foreach name {COMPARE_VIEW COMPARE_TABLE COMPARE_PORTS COMPARE_TOLERANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "compare_timing.tcl: $name is not set"
    exit 1
  }
}
set table_name $::env(COMPARE_TABLE)
file delete $table_name
set tolerance $::env(COMPARE_TOLERANCE)

# Leave the clock ports undriven while the flat tile reads its constraints, as
# the timing views are written, so that both count each clock from an ideal edge at its pin
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set kept {}
  foreach port [get_ports [lindex $args end]] {
    if {![dict exists $clock_ports [get_full_name $port]]} {
      lappend kept $port
    }
  }
  if {[llength $kept]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}

# Load the flat tile at this corner, with its parasitics read as the flat checks read them
source [file join [file dirname [info script]] .. .. scripts tile_flat.tcl]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
lappend header "View [file tail $::env(COMPARE_VIEW)] against flat timing without derates, tolerance $tolerance ns"

# Read the view's setup, hold and clock-to-output arcs. Checks are scalars,
# and each clock-to-output arc a table over the output load.
if {![flat_require $::env(COMPARE_VIEW) "timing view"]} {
  flat_stop $header
}
set view {}
set pin_capacitance {}
set input [open $::env(COMPARE_VIEW) r]
set port ""
set related ""
set type ""
set table ""
set index {}
set template_index {}
while {[gets $input line] >= 0} {
  if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> port]} {
    continue
  }
  if {[regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> capacitance]} {
    dict set pin_capacitance $port $capacitance
    continue
  }
  if {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
    continue
  }
  if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]
      || [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    continue
  }
  if {[regexp {^\s*(lu_table_template|rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    set index $template_index
    continue
  }
  if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> text]} {
    set index [lmap number [split $text ,] {string trim $number}]
    if {$table eq "lu_table_template"} {
      set template_index $index
    }
    continue
  }
  if {![regexp {^\s*values\("([^"]+)"\)} $line -> text]} {
    continue
  }
  set values [lmap number [split $text ,] {string trim $number}]
  set edge [expr {[string match rise_* $table] || $table eq "cell_rise" ? "rise" : "fall"}]
  if {$type in {setup_rising hold_rising} && [string match *_constraint $table]} {
    dict set view [list $port $related [string range $type 0 end-7] $edge] [lindex $values 0]
  } elseif {$type eq "rising_edge" && [string match cell_* $table]} {
    if {[llength $index] != [llength $values]} {
      error "Clock-to-output table of $port without its load index"
    }
    dict set view [list $port $related clock_to_output $edge] [list $index $values]
  }
}
close $input
puts "Read [dict size $view] arcs from $::env(COMPARE_VIEW)"

# Return a table's value at one load, linear between and beyond its points
proc table_value {table load} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  set i 0
  while {$i < $last - 1 && $load > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Return the worst register check from an input port to a clock's registers, or
# the worst output check from a clock's registers to an output port. Paths under
# a set_max_delay bound are left out, since they are held to the bound and not
# to a clock edge.
proc worst_path {check port clock edge} {
  set side [expr {$check eq "hold" ? "min" : "max"}]
  if {$check eq "clock_to_output"} {
    set port_option [expr {$edge eq "both" ? "-to" : "-${edge}_to"}]
    set ends [find_timing_paths -from [get_clocks $clock] $port_option $port -path_delay $side \
      -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  } else {
    set port_option [expr {$edge eq "both" ? "-from" : "-${edge}_from"}]
    set ends [find_timing_paths $port_option $port -to [get_clocks $clock] -path_delay $side \
      -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  }
  foreach path_end $ends {
    if {[$path_end is_path_delay]} {
      continue
    }
    if {$check eq "clock_to_output" ? [$path_end is_output_delay] : [$path_end is_check]} {
      return $path_end
    }
  }
  return ""
}

# Rank each checked port by its slack under the tile's own constraints. The
# scan ports are left out: the views are written in the functional mode, in
# which scan_en holds every chain in capture and the scan ports carry no data.
set slacks {}
dict for {key value} $view {
  lassign $key port_name clock check edge
  if {$edge ne "rise" || [dict exists $slacks [list $check $clock $port_name]]} {
    continue
  }
  if {[string match scan_* $port_name]} {
    continue
  }
  set port [get_ports -quiet $port_name]
  if {$port eq "" || [get_clocks -quiet $clock] eq ""} {
    lappend ::flat_missing "port $port_name or clock $clock of the view in the tile"
    continue
  }
  set path_end [worst_path $check $port $clock both]
  if {$path_end ne ""} {
    dict set slacks [list $check $clock $port_name] [ns [$path_end slack]]
  }
}
puts "Ranked [dict size $slacks] port checks by slack"

# Take the ports with least slack, a few for each clock and check
set selected {}
foreach check {setup hold clock_to_output} {
  set clocks {}
  foreach key [dict keys $slacks] {
    if {[lindex $key 0] eq $check} {
      lappend clocks [lindex $key 1]
    }
  }
  foreach clock [lsort -unique $clocks] {
    set ranked {}
    dict for {key slack} $slacks {
      if {[lrange $key 0 1] eq [list $check $clock]} {
        lappend ranked [list [lindex $key 2] $slack]
      }
    }
    foreach entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$::env(COMPARE_PORTS) - 1}]] {
      lappend selected [list $check $clock {*}$entry]
    }
  }
}
if {![llength $selected]} {
  lappend ::flat_missing "port checks that the view and the tile share"
  flat_stop $header
}

# Time the selected ports as the view was written, without derates or source latency
unset_timing_derate
set_clock_latency -source 0 [all_clocks]
set rows {}
foreach entry $selected {
  lassign $entry check clock port_name slack
  set port [get_ports $port_name]
  foreach edge {rise fall} {
    set key [list $port_name $clock $check $edge]
    set path_end [worst_path $check $port $clock $edge]
    if {![dict exists $view $key] || $path_end eq ""} {
      lappend ::flat_missing "$check $edge of $port_name on $clock in [expr {[dict exists $view $key] ? "the tile" : "the view"}]"
      lappend rows [list $port_name $clock $check $edge $slack missing]
      continue
    }

    # Evaluate the view's table at the port's load and its own pin capacitance,
    # which a timer adds to the load of the view's output
    set path [$path_end path]
    if {$check eq "clock_to_output"} {
      set load [expr {[sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]] + [dict get $pin_capacitance $port_name]}]
      set view_figure [table_value [dict get $view $key] $load]
      set own [ns [$path_end data_arrival_time]]
    } else {
      set view_figure [dict get $view $key]
      set data [expr {[ns [$path arrival]] - [ns [[$path start_path] arrival]]}]
      set latency [ns [$path_end target_clk_delay]]
      set margin [ns [$path_end margin]]
      set own [expr {$check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
    }
    lappend rows [list $port_name $clock $check $edge $slack ok $view_figure $own [expr {$view_figure - $own}]]
  }
}

# Write the table and each check's worst difference
set output [open $table_name w]
puts $output "# Timing view [file tail $::env(COMPARE_VIEW)] against the flat tile, mode $::flat_mode, $::flat_corner corner"
puts $output "# [lindex $header 1]"
puts $output "# Ports with least slack under the tile's constraints with undriven clock pins, $::env(COMPARE_PORTS) for each clock and check"
puts $output "# Flat figures without derates, with undriven clock pins: setup is data delay less clock latency plus setup time,"
puts $output "# hold is clock latency less data delay plus hold time, clock-to-output the latest arrival at the port"
puts $output "# Difference is view less flat, tolerance $tolerance ns"
puts $output [join {port clock check edge slack_ns verdict view_ns flat_ns difference_ns} "\t"]
set worst {}
set counts {}
foreach row $rows {
  lassign $row port_name clock check edge slack status view_figure own difference
  if {$status eq "missing"} {
    puts $output [join [list $port_name $clock $check $edge [format %.3f $slack] missing - - -] "\t"]
    continue
  }
  set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
  puts $output [join [list $port_name $clock $check $edge [format %.3f $slack] $verdict \
    [format %.4f $view_figure] [format %.4f $own] [format %+.4f $difference]] "\t"]
  dict incr counts $check
  if {![dict exists $worst $check] || abs($difference) > [dict get $worst $check]} {
    dict set worst $check [expr {abs($difference)}]
  }
}
close $output
puts "Wrote $table_name"

set figures {}
foreach check {setup hold clock_to_output} {
  if {![dict exists $worst $check]} {
    lappend ::flat_missing "$check arcs compared"
    continue
  }
  lappend figures ${check}_arcs [dict get $counts $check] ${check}_difference_ns [format %.4f [dict get $worst $check]]
}
flat_report $header $figures
if {[llength $::flat_missing]} {
  exit 1
}
