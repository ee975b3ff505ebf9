# Setup ECO on the routed tile

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set margin $::env(TILE_ECO_SETUP_MARGIN)

# Read sign-off's extraction of the routed tile at each corner, since the
# flow's own extraction read setup 0.4 ns better than sign-off's on T6
set parasitics $::env(TILE_ECO_PARASITICS)
foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
  if {![file exists $parasitics/$file]} {
    error "No sign-off parasitics $parasitics/$file"
  }
  read_spef -corner $corner $parasitics/$file
}
set_propagated_clock [all_clocks]

proc report_slack {stage} {
  puts "$stage, worst of both corners:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
report_slack "Before the ECO"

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

# Extract the routed tile in a session of its own, since extract_parasitics
# drops the router's patches from the database it runs on, and read it at both
# corners with sign-off's scales
source [file join [file dirname [info script]] .. platform corner_spef.tcl]
set ::extract_script [file join [file dirname [info script]] eco_extract.tcl]
proc read_extraction {round} {
  set ::env(ECO_EXTRACT_DB) $::env(RESULTS_DIR)/7_eco_round$round.odb
  set ::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/7_eco_round$round.spef
  write_db $::env(ECO_EXTRACT_DB)
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash $::extract_script >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_corner_spef $::env(ECO_EXTRACT_SPEF) $corner $::env(RESULTS_DIR)/7_eco_parasitics -corner $corner
  }
  file delete $::env(ECO_EXTRACT_DB)
}

set drc_report $::env(REPORTS_DIR)/7_eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
set target $::env(TILE_ECO_SETUP_TARGET)
remove_fillers

# Repair, route and extract again until setup meets the target. Sizing and
# pin swaps are judged on the old wires, which read T8's first round 0.19 ns
# better than its routed result.
for {set round 1} {$round <= $::env(TILE_ECO_ROUNDS)} {incr round} {
  set worst [worst_slack -max]
  puts [format "ECO round %d starts at setup %.3f ns" $round $worst]
  if {$worst >= $target} {
    break
  }
  set before [cell_states]

  # Repair setup by resizing cells and swapping pins. Buffering needs global
  # routes of the nets, which a routed database read back does not keep
  # (RSZ-0074).
  global_route -start_incremental
  repair_timing -setup -setup_margin $margin -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
  report_slack "Round $round after the repair, old wires"

  # Legalize the new and resized cells only, with every other cell locked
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
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO round $round changed $changed cells on [dict size $nets] nets, and took the wires off $destroyed of them"

  # Route the changed nets again, and protect them from antennas
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_args
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
  check_antennas

  # Refuse a layout with routing violations or open nets
  set violations 0
  if {[file exists $drc_report]} {
    set report [open $drc_report r]
    set violations [regexp -all -line {^violation type:} [read $report]]
    close $report
  }
  puts "ECO round $round routing ends with $violations violations"
  if {$violations > 0} {
    error "The ECO's detailed routing left $violations violations ($drc_report)"
  }
  if {![design_is_routed]} {
    error "The ECO left unrouted nets"
  }

  read_extraction $round
  report_slack "Round $round routed and extracted"
}

# Fill and connect the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(TILE_ECO_OUTPUT)
