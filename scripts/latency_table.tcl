#!/usr/bin/env tclsh
# Latency table from the runs of the latency study

source [file join [file dirname [info script]] gate_sim.tcl]

proc fail {message} {
  puts "latency table: FAIL ($message)"
  exit 1
}

set runs {rtl RTL netlist Netlist sdf_slow {SDF slow} sdf_fast {SDF fast}}

# Read each run's rows by set and pin; a run that is missing stays empty
set cycles [dict create]
set phases [dict create]
set run_phases [dict create]
set kinds [dict create]
set found {}
foreach {run title} $runs {
  set file_name $::build/latency/$run/latency.tsv
  if {![file exists $file_name]} {
    puts "No $file_name, so its column is empty"
    continue
  }
  lappend found $run
  set input [open $file_name]
  while {[gets $input line] >= 0} {
    set fields [split $line "\t"]
    if {[string match "#*" $line] || [lindex $fields 0] eq "set"} {
      continue
    }
    if {[llength $fields] != 11} {
      fail "unparsed line in $file_name: $line"
    }
    lassign $fields set kind pin phase latest release count
    dict set cycles $set $pin $run $count
    dict set run_phases $set $pin $run $phase
    if {![dict exists $phases $set $pin]} {
      dict set phases $set $pin $phase
    }
    dict set kinds $set $kind
  }
  close $input
}
if {![llength $found]} {
  fail "no run has a table in $::build/latency"
}

# Write the table, one row a pin and one row of spread a set. A run whose phase differs from the first
# run's, as where the phase follows the release rule's boundary, gives its phase beside the cycles.
set output [open $::build/latency/latency_table.rst w]
puts $output ".. list-table::"
puts $output "   :header-rows: 1\n"
puts $output "   * - Set"
foreach heading [concat {Pin {Phase (ns)}} [dict values $runs]] {
  puts $output "     - $heading"
}
foreach set [lsort -integer [dict keys $cycles]] {
  foreach pin {0 1 2 3} {
    puts $output [string trimright "   * - [expr {$pin == 0 ? "$set ([dict get $kinds $set])" : ""}]"]
    puts $output "     - $pin"
    puts $output "     - [dict get $phases $set $pin]"
    foreach {run title} $runs {
      set value -
      if {[dict exists $cycles $set $pin $run]} {
        set value [dict get $cycles $set $pin $run]
        set phase [dict get $run_phases $set $pin $run]
        if {$phase ne [dict get $phases $set $pin]} {
          append value " (at $phase ns)"
        }
      }
      puts $output "     - $value"
    }
  }
  puts $output "   * -\n     - spread\n     -"
  foreach {run title} $runs {
    set values {}
    foreach pin {0 1 2 3} {
      if {[dict exists $cycles $set $pin $run]} {
        lappend values [dict get $cycles $set $pin $run]
      }
    }
    puts $output "     - [expr {[llength $values] == 4 ? [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] : "-"}]"
  }
}
close $output
puts "latency table: wrote $::build/latency/latency_table.rst from [join $found {, }]"
