# Setup ECO on the routed partition

# Resize the cells on paths that miss setup on the routed partition's own
# extraction, read at sign-off's corner scales, and route the changed nets
# again, before the fill. The estimate after global routing read P18's worst
# path 0.18 ns better than its extraction, so the earlier repairs cannot see
# such a path. This runs inside the detailed routing step, which owns the
# routes, and the flow's extraction equalled sign-off's slack on P18.
# Read the corner scales at global level, since the flow sources this hook
# inside a procedure
uplevel #0 [list source [file join [file dirname [info script]] .. platform corner_spef.tcl]]
set ::eco_extract_script [file join [file dirname [info script]] .. tia_tile eco_extract.tcl]

# Extract the routed partition in a session of its own, since
# extract_parasitics drops the router's patches from the database it runs on,
# and read it at both corners with sign-off's scales
proc read_routed_extraction {round} {
  set ::env(ECO_EXTRACT_DB) $::env(RESULTS_DIR)/5_2_eco_round$round.odb
  set ::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/5_2_eco_round$round.spef
  write_db $::env(ECO_EXTRACT_DB)
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash $::eco_extract_script >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_corner_spef $::env(ECO_EXTRACT_SPEF) $corner $::env(RESULTS_DIR)/5_2_eco_parasitics -corner $corner
  }
  file delete $::env(ECO_EXTRACT_DB)
}

proc report_slack {stage} {
  puts "$stage, worst of both corners:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# Note each cell's master, place and nets, so that a resized, moved or
# pin-swapped cell shows as changed
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
  }
  return $states
}

set block [ord::get_db_block]
set drc_report $::env(REPORTS_DIR)/5_2_eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
set round 0
read_routed_extraction $round
report_slack "Routed, before the ECO"

# Repair, route and extract again until setup meets the target
while {$round < $::env(CHANNEL_ECO_ROUNDS)} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "Partition ECO round %d starts at setup %.3f ns" [expr {$round + 1}] $worst]
  if {$worst >= $::env(CHANNEL_ECO_SETUP_TARGET)} {
    break
  }
  incr round
  set before [cell_states]

  # Resize cells and swap pins only. Buffering needs the global routes of the
  # nets, which detailed routing has replaced.
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(CHANNEL_ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
  report_slack "Round $round after the repair, old wires"

  # Legalize the resized cells with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off every net of a changed cell
  set after [cell_states]
  set changed 0
  set nets {}
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    incr changed
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Partition ECO round $round changed $changed cells on [dict size $nets] nets"

  # Route the changed nets again and protect them from antennas, also after a
  # round without changes. In a trial, a round whose repair tried nine pin
  # swaps and took them back left nets unrouted.
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_args
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }

  # Refuse a layout with routing violations
  set violations 0
  if {[file exists $drc_report]} {
    set report [open $drc_report r]
    set violations [regexp -all -line {^violation type:} [read $report]]
    close $report
  }
  puts "Partition ECO round $round routing ends with $violations violations"
  if {$violations > 0} {
    error "The partition ECO's detailed routing left $violations violations ($drc_report)"
  }

  read_routed_extraction $round
  report_slack "Round $round routed and extracted"
  if {!$changed} {
    break
  }
}
