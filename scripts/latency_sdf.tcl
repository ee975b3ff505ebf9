#!/usr/bin/env tclsh
# SDF of both routed levels for the latency study

source [file join [file dirname [info script]] gate_sim.tcl]

proc fail {message} {
  puts "latency sdf: FAIL ($message, [elapsed] s)"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set directory $::build/latency/sdf
file mkdir $directory
set tile_results [file normalize [setting LATENCY_TILE_RESULTS $::build/flow/tia_tile/results/ihp-sg13g2/tia_tile/eco]]
set channel_results [file normalize [setting LATENCY_CHANNEL_RESULTS [results_dir tia_channel]]]
set views [file normalize [setting LATENCY_VIEWS $::build/views/tia_channel]]
set cores [setting LATENCY_CORES 3]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set sram_libraries $::pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/lib
require_tool openroad

# Copy a level's parasitics with its capacitance scaled as sign-off scales it at the corner, through
# the unit in the header
proc scaled_parasitics {source scale output_name} {
  set input [open [require_file $source]]
  set output [open $output_name w]
  set found 0
  while {[gets $input line] >= 0} {
    if {!$found && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)$} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$found} {
    fail "no *C_UNIT line in $source"
  }
  puts "Scaled the capacitance of [file tail $source] by $scale into [file tail $output_name]"
  return $output_name
}

# Copy an SDF for Icarus. Icarus finds each cell and each wire end of an SDF by a linear search of its
# scope, and most of a partition's 38,773 wires take less than 10 ps, so those are left out to keep the
# annotation short. Icarus reads no COND and no timing check, and its parser
# stops at the first COND expression with an operator and at a bit-select in an IOPATH port, so
# conditions, timing checks and the SRAM cells are left out, as are the header's operating
# conditions, and an empty delay becomes 0. It also splits a name at every dot, escaped or not, so
# each escaped dot becomes an underscore, as in the netlist copies that the simulation reads. The
# tile's copy leaves out the partition instances' own cells, whose delays are the arcs of the
# partition's Liberty model, since the partition's SDF gives the delays inside each instance.
proc icarus_sdf {input_name output_name} {
  set input [open $input_name]
  set output [open $output_name w]
  set counts [dict create cells 0 wires 0 wires_kept 0 wire_left_max_ns 0.0 partitions 0 srams 0]
  set block {}
  set depth 0
  set skip_depth 0
  set skip_next 0
  while {[gets $input line] >= 0} {
    set line [string map [list "\\." _ " () " " (0.000:0.000:0.000) "] $line]
    if {[regexp {^\s*\((VOLTAGE|PROCESS|TEMPERATURE) } $line]} {
      continue
    }
    if {$depth == 0 && [string trim $line] eq "(CELL"} {
      set block [list $line]
      set depth 1
      continue
    }
    if {$depth == 0} {
      puts $output $line
      continue
    }
    set bare [regsub -all {\\.} $line ""]
    set change [expr {[regexp -all {\(} $bare] - [regexp -all {\)} $bare]}]
    incr depth $change

    # Leave out the timing checks and the conditional paths
    if {$skip_depth > 0} {
      incr skip_depth $change
      continue
    }
    if {[regexp {^\s*\(TIMINGCHECK} $line]} {
      set skip_depth $change
      continue
    }
    if {$skip_next} {
      set skip_next 0
      continue
    }
    if {[regexp {^\s*\(COND } $line]} {
      set skip_next 1
      continue
    }

    # Keep a wire of 10 ps or more
    if {[regexp {^\s*\(INTERCONNECT } $line]} {
      dict incr counts wires
      set longest [tcl::mathfunc::max 0.0 {*}[regsub -all {[^-0-9.]+} [regsub {^\s*\(INTERCONNECT \S+ \S+ } $line ""] " "]]
      if {$longest < 0.010} {
        if {$longest > [dict get $counts wire_left_max_ns]} {
          dict set counts wire_left_max_ns $longest
        }
        continue
      }
      dict incr counts wires_kept
    }
    lappend block $line
    if {$depth > 0} {
      continue
    }

    # Keep the level's own block and every cell but the SRAMs and the partition instances
    set depth 0
    regexp {\(INSTANCE ?([^)]*)\)} [lindex $block 2] -> instance
    set instance [string map {\\ ""} $instance]
    if {$instance eq ""} {
      puts $output [join $block "\n"]
    } elseif {[regexp {^u_channel[0-3]$} $instance] && [string match {*"tia_channel"*} [lindex $block 1]]} {
      dict incr counts partitions
    } elseif {[string match {*"RM_IHPSG13_*} [lindex $block 1]]} {
      dict incr counts srams
    } else {
      dict incr counts cells
      puts $output [join $block "\n"]
    }
    set block {}
  }
  close $input
  close $output
  puts "Wrote [file tail $output_name] with [dict get $counts cells] cells and [dict get $counts wires_kept] of\
    [dict get $counts wires] wires (the longest left out [dict get $counts wire_left_max_ns] ns), without\
    [dict get $counts srams] SRAMs and [dict get $counts partitions] partition instances"
  return $counts
}

# Corner name, capacitance scale, standard cell and SRAM Liberty
set corners [list \
  slow 1.12 $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_libraries/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  fast 0.88 $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_libraries/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]

foreach {corner scale cells sram} $corners {
  foreach {level results} [list tia_channel $channel_results tia_tile $tile_results] {
    puts "=== $level at the $corner corner ([elapsed] s)"
    set libraries [list [require_file $cells] [require_file $sram]]
    if {$level eq "tia_tile"} {
      lappend libraries [require_file $views/tia_channel_$corner.lib]
    }
    set ::env(SDF_LIBERTY) $libraries
    set ::env(SDF_DATABASE) [require_file $results/6_final.odb]
    set ::env(SDF_CONSTRAINTS) [require_file $results/6_final.sdc]
    set ::env(SDF_PARASITICS) [scaled_parasitics $results/6_final.spef $scale $directory/${level}_$corner.spef]
    set ::env(SDF_OUTPUT) $directory/${level}_${corner}_sta.sdf
    file delete $::env(SDF_OUTPUT)
    if {$corner eq "slow"} {
      set ::env(SDF_INSERTION) $directory/${level}_insertion_slow.txt
    } else {
      unset -nocomplain ::env(SDF_INSERTION)
    }
    set log $directory/${level}_$corner.log
    if {[catch {exec openroad -exit -no_init -no_splash -threads $cores $::root/scripts/write_sdf.tcl >& $log} message]} {
      puts [exec tail -n 20 $log]
      fail "openroad could not write the $corner SDF of $level, log in $log"
    }
    require_file $::env(SDF_OUTPUT)
    puts "Wrote [file tail $::env(SDF_OUTPUT)] ([file size $::env(SDF_OUTPUT)] bytes)"
    set counts [icarus_sdf $::env(SDF_OUTPUT) $directory/${level}_$corner.sdf]
    if {[dict get $counts partitions] != ($level eq "tia_tile" ? 4 : 0) || ![dict get $counts cells]} {
      fail "unexpected cells in [file tail $::env(SDF_OUTPUT)]: $counts"
    }
    set output [open $directory/${level}_$corner.counts w]
    puts $output $counts
    close $output
    file delete $::env(SDF_PARASITICS)
  }
}

# Combine the slow corner's arrivals: the earliest core edge at a read register and the latest
# forwarded edge at a FIFO entry, each from the tile pin
proc figures {file_name} {
  set input [open [require_file $file_name]]
  set values [dict create]
  while {[gets $input line] >= 0} {
    if {[regexp {^(\S+)\s+(\S+)$} $line -> name value]} {
      dict set values $name $value
    }
  }
  close $input
  return $values
}
set tile [figures $directory/tia_tile_insertion_slow.txt]
set channel [figures $directory/tia_channel_insertion_slow.txt]
set core_trunk [tcl::mathfunc::min {*}[lmap lane {0 1 2 3} {dict get $tile u_channel${lane}_core_clk_min_ns}]]
set fwd_trunk [tcl::mathfunc::max {*}[lmap lane {0 1 2 3} {dict get $tile u_channel${lane}_fwd_clk_max_ns}]]
set core_insertion [format %.3f [expr {$core_trunk + [dict get $channel read_register_min_ns]}]]
set fwd_insertion [format %.3f [expr {$fwd_trunk + [dict get $channel entry_max_ns]}]]
set output [open $directory/insertion_slow.txt w]
puts $output "# Slow corner clock arrivals from the tile pins, nominal, from OpenSTA on the routed levels"
puts $output "core_trunk_min_ns $core_trunk"
puts $output "read_register_min_ns [dict get $channel read_register_min_ns]"
puts $output "core_insertion_ns $core_insertion"
puts $output "fwd_trunk_max_ns $fwd_trunk"
puts $output "entry_max_ns [dict get $channel entry_max_ns]"
puts $output "fwd_insertion_ns $fwd_insertion"
close $output
puts "Slow corner insertion: core $core_insertion ns to the read register, forwarded $fwd_insertion ns to the FIFO entries"
puts "latency sdf: PASS (SDF of both levels at slow and fast in $directory, [elapsed] s)"
