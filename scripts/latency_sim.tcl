#!/usr/bin/env tclsh
# Pin to record latency study

source [file join [file dirname [info script]] gate_sim.tcl]

set run [lindex $argv 0]

proc fail {message} {
  puts "latency $::run: FAIL ($message, [elapsed] s)"
  exit 1
}

if {$run ni {rtl netlist sdf_slow sdf_fast}} {
  puts "Usage: latency_sim.tcl rtl|netlist|sdf_slow|sdf_fast"
  exit 2
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set directory $::build/latency/$run
file mkdir $directory
set tile_results [file normalize [setting LATENCY_TILE_RESULTS $::build/flow/tia_tile/results/ihp-sg13g2/tia_tile/eco]]
set channel_results [file normalize [setting LATENCY_CHANNEL_RESULTS [results_dir tia_channel]]]
set sets [setting LATENCY_SETS 3f]
set limit [setting LATENCY_TIME_LIMIT 7200]
puts "latency $run: started in $directory"

# Take the design and bench files from the design description of the final variant
set design_description [setting LATENCY_DESIGN $::root/designs/tia_tile.json]
puts "latency $run: design and bench from $design_description"
proc design_files {description} {
  set input [open [require_file $description]]
  set text [read $input]
  close $input
  if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> design] ||
      ![regexp {"bench"\s*:\s*\{[^\}]*?"files"\s*:\s*\[([^\]]*)\]} $text -> bench]} {
    fail "no design or bench files in $description"
  }
  set files {}
  foreach group [list $design $bench] {
    set names [regexp -all -inline {"([^"]+)"} $group]
    lappend files [lmap {quoted name} $names {string cat $::root/ $name}]
  }
  return $files
}
lassign [design_files $design_description] rtl_files bench_files

# Take the routed netlists of both levels
proc routed_netlists {directory tile_results channel_results} {
  set netlists {}
  foreach {level results} [list tia_tile $tile_results tia_channel $channel_results] {
    set netlist [require_file $results/6_final.v]
    puts "$level netlist $netlist"
    rename_shared_names $netlist $directory/$level.v
    lappend netlists $directory/$level.v
  }
  return $netlists
}

# Replace the dots in escaped names by underscores, as latency_sdf.tcl does in the SDF
proc dotless_names {netlist} {
  set input [open $netlist]
  set text [read $input]
  close $input
  set count 0
  while {[set replaced [regsub -all {(\\[^\s.]*)\.} $text {\1_} text]]} {
    incr count $replaced
  }
  set output [open $netlist w]
  puts -nonewline $output $text
  close $output
  puts "Replaced $count dots in the escaped names of [file tail $netlist]"
  return $netlist
}

set plusargs [list +test=latency +latency_sets=$sets]
set defines [list -DFUNCTIONAL -DLATENCY_TAP]
set tops [list tia_tile_tb]
switch $run {
  rtl {
    set sources [concat $bench_files $rtl_files $::cell_models $::sram_models]
  }
  netlist {
    # Delay every flop output by 0.1 ns, as the other netlist simulations do, since the kit's
    # models have no delay and a flop behind a longer clock buffer chain would take new data
    set sources $bench_files
    foreach netlist [routed_netlists $directory $tile_results $channel_results] {
      lappend sources [delay_flop_outputs $netlist [file rootname $netlist]_delayed.v]
    }
    lappend sources {*}$::cell_models {*}$::sram_models
  }
  default {
    set corner [string range $run 4 end]
    set sdf_directory $::build/latency/sdf
    foreach name [list tia_tile_$corner.sdf tia_channel_$corner.sdf insertion_slow.txt] {
      require_file $sdf_directory/$name
    }

    # Take the slow corner's insertion for the release rule at either corner
    set input [open $sdf_directory/insertion_slow.txt]
    set insertion [read $input]
    close $input
    if {![regexp -line {^core_insertion_ns\s+(\S+)$} $insertion -> core_insertion] ||
        ![regexp -line {^fwd_insertion_ns\s+(\S+)$} $insertion -> fwd_insertion]} {
      fail "no insertion in $sdf_directory/insertion_slow.txt"
    }
    puts "Release rule at the slow corner's insertion: core $core_insertion ns, forwarded $fwd_insertion ns"
    lappend plusargs +core_insertion_ns=$core_insertion +fwd_insertion_ns=$fwd_insertion +io_delay_ns=$core_insertion

    # Annotate the tile's delays on the top and the partition's on each instance
    set output [open $directory/latency_sdf.v w]
    puts $output "// SDF annotation, written by scripts/latency_sim.tcl\n"
    puts $output "module latency_sdf;\n  initial begin"
    puts $output "    \$sdf_annotate(\"$sdf_directory/tia_tile_$corner.sdf\", tia_tile_tb.dut);"
    foreach instance {u_channel0 u_channel1 u_channel2 u_channel3} {
      puts $output "    \$sdf_annotate(\"$sdf_directory/tia_channel_$corner.sdf\", tia_tile_tb.dut.$instance);"
    }
    puts $output "  end\nendmodule"
    close $output
    set netlists [lmap netlist [routed_netlists $directory $tile_results $channel_results] {dotless_names $netlist}]
    set sources [concat $bench_files $netlists [list $directory/latency_sdf.v] $::cell_models $::sram_models]
    lappend tops latency_sdf

    # Leave FUNCTIONAL undefined, so that the SRAM model takes its specify branch with 1.0 ns from
    # clock to read data. Its FUNCTIONAL branch has no delay, and the edge FIFO's read register,
    # clocked 80 ps after the macro, took the word of the same edge.
    set defines [list -DLATENCY_TAP -gspecify -ginterconnect]
  }
}

# Compile with the tap probe, and run the latency case
proc compile_latency {directory tops sources defines} {
  require_tool iverilog
  foreach source $sources {
    require_file $source
  }
  file delete $directory/sim.vvp
  set command [list iverilog -g2012 {*}$defines -o $directory/sim.vvp]
  foreach top $tops {
    lappend command -s $top
  }
  lappend command {*}$sources
  puts "Compiling [join $tops {, }] from [llength $sources] files"
  set status [catch {exec {*}$command 2>@1} output]
  set kinds [dict create]
  foreach line [split $output "\n"] {
    if {[regexp {^[^:]+:[0-9]+: (warning|sorry|note): (.*)$} $line -> level message]} {
      dict incr kinds "$level: $message"
    } elseif {[regexp {ifnone with an edge-sensitive path} $line]} {
      dict incr kinds "ifnone with an edge-sensitive path"
    } elseif {[string trim $line] ne ""} {
      puts $line
    }
  }
  puts "Compiled at [elapsed] s, compiler messages by kind:"
  dict for {kind count} $kinds {
    puts [format "%8d %s" $count $kind]
  }
  if {$status || ![file exists $directory/sim.vvp]} {
    fail "iverilog could not compile [lindex $tops 0]"
  }
}
compile_latency $directory $tops $sources $defines

# Run from the repository, where the bench finds its case, with the output line-buffered so that
# the progress shows while it runs
proc run_latency {directory arguments limit} {
  require_tool vvp
  require_tool stdbuf
  set log [open $directory/sim.log w]
  set pipe [open [list | timeout $limit stdbuf -oL vvp -n $directory/sim.vvp {*}$arguments 2>@1] r]
  set text ""
  set quiet 0
  while {[gets $pipe line] >= 0} {
    puts $log $line
    append text $line "\n"
    if {[regexp {^(SDF |ERROR: NULL handle)} $line]} {
      incr quiet
    } else {
      puts $line
    }
  }
  set status [catch {close $pipe} message]
  close $log
  if {$status} {
    if {[string match "*CHILDSTATUS * 124*" $::errorCode]} {
      fail "simulation stopped after $limit s"
    }
    puts "vvp ended with an error: $message"
  }
  if {$quiet} {
    puts "$quiet annotation messages are in $directory/sim.log and counted below"
  }
  return $text
}
cd $::root
puts "Simulating at [elapsed] s"
set text [run_latency $directory $plusargs $limit]
puts "Simulated at [elapsed] s"

# Count the warnings of the annotation
if {[string match sdf_* $run]} {
  set kinds [dict create]
  set antenna 0
  foreach line [split $text "\n"] {
    if {[regexp -nocase {Submodule \S*antenna\S* in port path} $line]} {
      incr antenna
    }
    if {[regexp {^SDF (WARNING|ERROR): [^:]*:[0-9]+: (.*)$} $line -> level message]} {
      regsub {^Submodule \S+ } $message {Submodule NAME } kind
      regsub -all {[0-9]+} $kind N kind
      regsub {in \S+$} $kind {in an instance} kind
      dict incr kinds "$level $kind"
    } elseif {[regexp {^(SDF )?ERROR: NULL handle passed to vpi_scan} $line]} {
      dict incr kinds "ERROR NULL handle passed to vpi_scan"
    }
  }
  set output [open $directory/sdf_messages.txt w]
  dict for {kind count} $kinds {
    puts $output [format "%8d %s" $count $kind]
  }
  close $output
  puts "SDF messages by kind in $directory/sdf_messages.txt:"
  dict for {kind count} $kinds {
    puts [format "%8d %s" $count $kind]
  }
  puts "$antenna of the missing submodules are antenna diodes, which the netlists leave out"

  # Say what the annotation leaves out
  foreach level {tia_tile tia_channel} {
    set input [open [require_file $sdf_directory/${level}_$corner.counts]]
    set counts [read -nonewline $input]
    close $input
    puts "Annotated $level at $corner: [dict get $counts cells] cells, [dict get $counts wires_kept] of\
      [dict get $counts wires] wires, none shorter than 10 ps (the longest left out\
      [dict get $counts wire_left_max_ns] ns), no SRAM ([dict get $counts srams] in the level)"
  }
  puts "Not annotated: timing checks and COND paths (Icarus runs none), the SRAMs' SDF delays (their model\
    keeps its own 1.0 ns clock to output), the wires to antenna diodes (not in the netlist), specify\
    paths that Icarus drops (ifnone on an edge-sensitive path), and the constraints' 5% derates (nominal\
    delays). The cell models round each delay to 10 ps."
}

# Collect one row a pin and set, and the verdict of each set
set rows {}
set verdicts {}
foreach line [split $text "\n"] {
  if {![string match "LATENCY *" $line]} {
    continue
  }
  set fields [dict create]
  foreach {match key value} [regexp -all -inline {(\w+)=(\S+)} $line] {
    dict set fields $key $value
  }
  if {[dict exists $fields pin]} {
    lappend rows $fields
  } elseif {[dict exists $fields verdict]} {
    lappend verdicts $fields
  } else {
    fail "unparsed line: $line"
  }
}
set output [open $directory/latency.tsv w]
puts $output "# Pin to record latency, run $run, written by scripts/latency_sim.tcl"
puts $output [join {set kind pin phase_ns latest release_count cycles words after_pin after_latest tap_ns} "\t"]
foreach row $rows {
  puts $output [join [lmap key {set kind pin phase_ns latest release_count cycles words after_pin after_latest tap_ns} {
    dict get $row $key}] "\t"]
}
close $output

# Require every chosen set of the case with its four pins, and the bench's verdict
set input [open [require_file $::root/tests/cases/tile_bench/latency/steps.hex]]
set wanted 0
set mask [scan $sets %x]
while {[gets $input line] >= 0} {
  if {[regexp {^60[0-9a-f]{4}([0-9a-f]{2})} $line -> number] && (($mask >> [scan $number %x]) & 1)} {
    incr wanted
  }
}
close $input
if {!$wanted} {
  fail "LATENCY_SETS $sets chooses no set of the case"
}
set failed 0
foreach verdict $verdicts {
  if {[dict get $verdict verdict] ne "PASS"} {
    incr failed
  }
}
if {[llength $verdicts] != $wanted || [llength $rows] != 4 * $wanted} {
  fail "[llength $verdicts] of $wanted sets and [llength $rows] pin lines reported, log in $directory/sim.log"
}
if {$failed || ![regexp -line {^BENCH PASS$} $text]} {
  fail "$failed of $wanted sets failed, log in $directory/sim.log"
}
set cycles [lsort -unique -integer [lmap row $rows {dict get $row cycles}]]
puts "latency $run: PASS ($wanted sets, four pins identical in each, [join $cycles { and }] cycles, table in $directory/latency.tsv, [elapsed] s)"
