# Gate-level simulation helpers

set ::root [file normalize [file join [file dirname [info script]] ..]]
set ::build [file join $::root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]]
set ::pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set ::cell_models [list \
  $::pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $::pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v]
set ::sram_models [list \
  $::pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $::pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v]
set ::start_time [clock seconds]

proc elapsed {} {
  return [expr {[clock seconds] - $::start_time}]
}

# Take the tile from the flow variant in TILE_RESULTS_VARIANT when it is set
proc results_dir {level} {
  set variant base
  if {$level eq "tia_tile" && [info exists ::env(TILE_RESULTS_VARIANT)] && $::env(TILE_RESULTS_VARIANT) ne ""} {
    set variant $::env(TILE_RESULTS_VARIANT)
  }
  return $::build/flow/$level/results/ihp-sg13g2/$level/$variant
}

proc require_file {name} {
  if {![file readable $name] || [file size $name] == 0} {
    fail "missing $name"
  }
  return $name
}

proc require_tool {name} {
  if {[auto_execok $name] eq ""} {
    fail "missing tool $name"
  }
}

# Read the rows of a chain list, skipping comments
proc read_chains {file_name} {
  set rows {}
  set input [open [require_file $file_name]]
  while {[gets $input line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lappend rows [split $line "\t"]
  }
  close $input
  return $rows
}

# Return the latest stage database written after the chain list, so that the
# netlist always carries the chains that the list describes
proc scan_database {level chain_file} {
  set stitched [file mtime [require_file $chain_file]]
  set latest ""
  set databases [lmap stage {3_place 4_cts 5_route 6_final} {string cat [results_dir $level]/$stage.odb}]
  lappend databases [file dirname [results_dir $level]]/eco/6_final.odb
  foreach database $databases {
    if {[file exists $database] && [file mtime $database] >= $stitched} {
      set latest $database
    }
  }
  if {$latest eq ""} {
    fail "missing a $level database written after [file tail $chain_file]"
  }
  return $latest
}

# Write a netlist from a database unless an up-to-date one exists
proc database_netlist {database netlist} {
  if {[file exists $netlist] && [file mtime $netlist] >= [file mtime $database]} {
    puts "Netlist [file tail $netlist] is up to date with $database"
    return $netlist
  }
  require_tool openroad
  puts "Writing [file tail $netlist] from $database"
  file mkdir [file dirname $netlist]
  set ::env(SIM_DATABASE) $database
  set ::env(SIM_NETLIST) $netlist.tmp
  if {[catch {exec openroad -exit -no_init -no_splash -threads 2 $::root/scripts/write_netlist.tcl >@stdout 2>@1} message]} {
    fail "openroad could not write $netlist: $message"
  }
  rename_shared_names $netlist.tmp $netlist
  file delete $netlist.tmp
  return $netlist
}

# Copy a netlist, renaming each net that has the name of an instance in the
# same module. The database allows that, Verilog does not, and Icarus stops.
proc rename_shared_names {input_name output_name} {
  set input [open $input_name]
  set text [read $input]
  close $input
  set instances [dict create]
  set identifier {([A-Za-z_][A-Za-z0-9_$]*)}
  foreach {match name} [regexp -all -inline -line "^\\s*\[A-Za-z_\]\\S*\\s+$identifier\\s*\\(" $text] {
    dict set instances $name 1
  }
  set shared {}
  foreach {match name} [regexp -all -inline -line "^\\s*wire\\s+$identifier;" $text] {
    if {[dict exists $instances $name]} {
      lappend shared $name
    }
  }
  foreach name $shared {
    regsub -all "(\\(\\s*)${name}(\\s*\\))" $text "\\1${name}_net\\2" text
    regsub -all -line "^(\\s*wire\\s+)$name;" $text "\\1${name}_net;" text
  }
  if {[llength $shared] > 0} {
    puts "Warning: [llength $shared] nets share their instance's name ([join $shared {, }]), which is not legal Verilog. They are renamed in this copy."
  }
  set output [open $output_name w]
  puts -nonewline $output $text
  close $output
}

# Parse a structural netlist into module name -> list of {type instance}
proc netlist_modules {file_name} {
  set identifier {(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)}
  set modules [dict create]
  set current ""
  set input [open [require_file $file_name]]
  while {[gets $input line] >= 0} {
    if {[regexp "^module\\s+$identifier" $line -> name]} {
      set current $name
      dict set modules $current {}
    } elseif {$current ne "" && [regexp "^\\s+$identifier\\s+$identifier\\s*\\(" $line -> type instance]} {
      if {$type ni {input output inout wire reg assign module}} {
        dict lappend modules $current [list $type $instance]
      }
    }
  }
  close $input
  return $modules
}

# Copy a netlist with a delay of 0.1 ns on every flip-flop output. The kit's
# models have no delay, so in Icarus a flop behind a longer chain of clock
# buffers or gates takes the new value of its driver and drops a bit. A delay
# annotated from SDF would need -gspecify, which ran three times slower.
proc delay_flop_outputs {input_name output_name} {
  set input [open [require_file $input_name]]
  set output [open $output_name w]
  puts $output "// [file tail $input_name] with delayed flop outputs, written by scripts/gate_sim.tcl"
  puts $output "`timescale 1ns/1ps"
  set in_flop 0
  set delayed {}
  set count 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*sg13g2_s?dfrbpq?_[0-9]+\s} $line]} {
      set in_flop 1
    }
    if {$in_flop} {
      set start 0
      while {[regexp -start $start -indices {\.(Q|Q_N)\(([^()]*[^()\s][^()]*)\)} $line match pin net]} {
        set undelayed "flop_output_$count"
        incr count
        lappend delayed "  assign #0.1 [string range $line {*}$net] = $undelayed;"
        set replacement ".[string range $line {*}$pin]($undelayed)"
        set line [string replace $line {*}$match $replacement]
        set start [expr {[lindex $match 0] + [string length $replacement]}]
      }
      if {[string match "*;*" $line]} {
        set in_flop 0
      }
    }
    if {[regexp {^\s*endmodule} $line]} {
      foreach assignment $delayed {
        puts $output $assignment
      }
      set delayed {}
    }
    puts $output $line
  }
  close $input
  close $output
  puts "Delayed $count flop outputs in [file tail $output_name]"
  return $output_name
}

# Compile with Icarus, and the SRAM's functional model. The kit's cell models
# use a specify construct that Icarus does not support, and each use gives a
# note, so those are counted, not printed.
proc compile {directory tops sources} {
  require_tool iverilog
  foreach source $sources {
    require_file $source
  }
  file delete $directory/sim.vvp
  set command [list iverilog -g2012 -DFUNCTIONAL -o $directory/sim.vvp]
  foreach top $tops {
    lappend command -s $top
  }
  lappend command {*}$sources
  puts "Compiling [join $tops {, }] from [llength $sources] files"
  set status [catch {exec {*}$command 2>@1} output]
  set notes 0
  foreach line [split $output "\n"] {
    if {[regexp {ifnone with an edge-sensitive path} $line]} {
      incr notes
    } elseif {[string trim $line] ne ""} {
      puts $line
    }
  }
  puts "Compiled at [elapsed] s ($notes notes on specify blocks not shown)"
  if {$status || ![file exists $directory/sim.vvp]} {
    fail "iverilog could not compile [lindex $tops 0]"
  }
}

# Run a compiled simulation, echo and log its output, and return the log
proc run_simulation {directory arguments limit} {
  require_tool vvp
  require_tool timeout
  set log_name $directory/sim.log
  set log [open $log_name w]
  set pipe [open [list | timeout $limit vvp -n $directory/sim.vvp {*}$arguments 2>@1] r]
  set text ""
  while {[gets $pipe line] >= 0} {
    puts $line
    puts $log $line
    append text $line "\n"
  }
  set status [catch {close $pipe} message]
  close $log
  if {$status} {
    if {[string match "*CHILDSTATUS * 124*" $::errorCode]} {
      fail "simulation stopped after $limit s"
    }
    puts "vvp ended with an error: $message"
  }
  return $text
}
