# Revision 1 functional ECO on the routed tile

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] .. platform corner_spef.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(TILE_REV1_REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]

proc note {text} {
  puts $text
  puts $::report $text
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "No instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# Find a register of the start netlist by its RTL name. The database escapes
# the brackets of bus bits, and each reset-less flop has a tie cell named after it.
proc register {name} {
  set matches {}
  foreach inst [$::block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first "$name\$_" $plain] == 0 && [$inst findITerm Q] ne "NULL"} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "Register $name matches [llength $matches] instances"
  }
  return [lindex $matches 0]
}

proc register_q {name} {
  return [pin_net [register $name] Q]
}

# Tell a register that resets to 1. The kit has no flop with a set, so
# synthesis keeps such a register inverted in a flop with a reset.
proc stored_inverted {name} {
  return [string match {*$_DFF*_PN1*} [string map {\\ {}} [[register $name] getName]]]
}

# Extract the tile in a session of its own and read it at both corners
set ::extract_script [file join [file dirname [info script]] eco_extract.tcl]
set ::work [file dirname $::env(TILE_REV1_OUTPUT)]
proc read_extraction {stem} {
  set ::env(ECO_EXTRACT_DB) $::work/$stem.odb
  set ::env(ECO_EXTRACT_SPEF) $::work/$stem.spef
  write_db $::env(ECO_EXTRACT_DB)
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash $::extract_script >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_corner_spef $::env(ECO_EXTRACT_SPEF) $corner $::work/${stem}_parasitics -corner $corner
  }
  file delete $::env(ECO_EXTRACT_DB)
}

proc report_slack {stage} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  note [format "%s: worst setup %.3f ns, worst hold %.3f ns, both corners" $stage $setup $hold]
  return [list $setup $hold]
}

# Time the start database on its own extraction
set_propagated_clock [all_clocks]
read_extraction 8_rev1_start
set before [report_slack "Start database"]

# Note each start cell's master, place and pins
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    set pins [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $pins]
  }
  return $states
}
remove_fillers
set start_states [cell_states]
global_route -start_incremental

# Take the signals the change reads from their start registers
set address {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend address [register_q "u_reg_port/access_addr\[$bit\]"]
}
set access_start [register_q u_reg_port/access_start]
set access_we [register_q u_reg_port/access_we]
set write_bit2 [register_q "u_reg_port/access_wdata\[2\]"]
set sync_sample [register_q u_time_base/sync_sample]
set sync_previous [register_q u_time_base/sync_previous]
set running [register_q u_time_base/running]
set sync_inverted [stored_inverted u_time_base/sync_sample]
if {[stored_inverted u_time_base/sync_previous] != $sync_inverted || [stored_inverted u_time_base/running]} {
  error "The sync samples are stored in different senses"
}

# Take clock, reset and scan enable from a flop of the same register block
set neighbour [register u_tile_csr/access_done]
set clock_net [pin_net $neighbour CLK]
set reset_net [pin_net $neighbour RESET_B]
set read_bit2 [register "u_tile_csr/access_rdata\[2\]"]
set read_bit8 [register "u_tile_csr/access_rdata\[8\]"]
note "Clock net [$clock_net getName], reset net [$reset_net getName], from [$neighbour getName]"

# Add one cell, with its pins on the given nets, and note it
set added {}
proc add_cell {name master pins} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "No cell $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "Instance $name exists already"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  dict for {pin net} $pins {
    if {[string is list $net] && [llength $net] == 1 && [string match *dbNet* $net]} {
      [$inst findITerm $pin] connect $net
    } else {
      error "$name/$pin: $net is not a net"
    }
  }
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "Net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# Decode the address: every bit but 1 and 2 low
set prefix u_tile_csr/rev1
set zero_low [new_net ${prefix}_zero_low]
set zero_mid [new_net ${prefix}_zero_mid]
set zero_high [new_net ${prefix}_zero_high]
set zero_top [new_net ${prefix}_zero_top]
set page_zero [new_net ${prefix}_page_zero]
add_cell ${prefix}_zero_low_nor sg13g2_nor4_1 [dict create A [lindex $address 0] B [lindex $address 3] \
  C [lindex $address 4] D [lindex $address 5] Y $zero_low]
add_cell ${prefix}_zero_mid_nor sg13g2_nor4_1 [dict create A [lindex $address 6] B [lindex $address 7] \
  C [lindex $address 8] D [lindex $address 9] Y $zero_mid]
add_cell ${prefix}_zero_high_nor sg13g2_nor4_1 [dict create A [lindex $address 10] B [lindex $address 11] \
  C [lindex $address 12] D [lindex $address 13] Y $zero_high]
add_cell ${prefix}_zero_top_nor sg13g2_nor2_1 [dict create A [lindex $address 14] B [lindex $address 15] Y $zero_top]
add_cell ${prefix}_page_zero_and sg13g2_and4_1 [dict create A $zero_low B $zero_mid C $zero_high D $zero_top \
  X $page_zero]

# Decode TB_STATUS (0x0006) and ID (0x0000)
set status_address [new_net ${prefix}_status_address]
set id_low [new_net ${prefix}_id_low]
add_cell ${prefix}_status_address_and sg13g2_and3_1 [dict create A $page_zero B [lindex $address 1] \
  C [lindex $address 2] X $status_address]
add_cell ${prefix}_id_low_nor sg13g2_nor2_1 [dict create A [lindex $address 1] B [lindex $address 2] Y $id_low]

# Qualify reads and the clearing write
set local_read [new_net ${prefix}_read]
set write_one [new_net ${prefix}_write_one]
set clear [new_net ${prefix}_clear]
add_cell ${prefix}_read_nor sg13g2_nor2b_1 [dict create A $access_we B_N $access_start Y $local_read]
add_cell ${prefix}_write_one_and sg13g2_and3_1 [dict create A $access_start B $access_we C $write_bit2 X $write_one]
add_cell ${prefix}_clear_and sg13g2_and2_1 [dict create A $status_address B $write_one X $clear]

# Hold the flag: a restart sets it, a clearing write clears it, and a restart wins
set flag [new_net u_tile_csr/restarted]
set restart_low [new_net ${prefix}_restart_low]
set keep [new_net ${prefix}_keep]
set next [new_net ${prefix}_next]
# A restart is a sample of 1 after a sample of 0 while running. Where both
# samples are stored inverted, the previous one's flop holds 1 and the new one's 0.
if {$sync_inverted} {
  add_cell ${prefix}_restart_nand sg13g2_nand3b_1 [dict create A_N $sync_sample B $sync_previous C $running \
    Y $restart_low]
} else {
  add_cell ${prefix}_restart_nand sg13g2_nand3b_1 [dict create A_N $sync_previous B $sync_sample C $running \
    Y $restart_low]
}
note "Sync samples stored [expr {$sync_inverted ? {inverted} : {true}}]"
add_cell ${prefix}_keep_nor sg13g2_nor2b_1 [dict create A $clear B_N $flag Y $keep]
add_cell ${prefix}_next_nand sg13g2_nand2b_1 [dict create A_N $keep B $restart_low Y $next]

# Put the flag flop on the scan chain, ahead of a core_clk scan flop near the
# register block whose scan input comes straight from another core_clk flop
proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}
lassign [$neighbour getLocation] anchor_x anchor_y
set best ""
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [clock_domain [$inst findITerm CLK]] ne "core"} {
    continue
  }
  set driver [net_driver [pin_net $inst SCD]]
  if {$driver eq "" || ![is_scan_flop [$driver getInst]] || [clock_domain [[$driver getInst] findITerm CLK]] ne "core"} {
    continue
  }
  if {$best eq "" || [distance $inst $anchor_x $anchor_y] < [distance $best $anchor_x $anchor_y]} {
    set best $inst
  }
}
if {$best eq ""} {
  error "No core_clk scan flop fed straight from another"
}
set chain_in [pin_net $best SCD]
set scan_enable [pin_net $best SCE]
note "Flag flop goes ahead of [$best getName] on the chain, after [[[net_driver $chain_in] getInst] getName]"
set flop [add_cell "u_tile_csr/restarted\$_DFF_PN0_" sg13g2_sdfrbpq_1 [dict create CLK $clock_net D $next \
  RESET_B $reset_net SCD $chain_in SCE $scan_enable Q $flag]]
[$best findITerm SCD] disconnect
[$best findITerm SCD] connect $flag
set rewired [list "[$best getName]/SCD from [$chain_in getName] to [$flag getName]"]

# Return the flag at bit 2 of TB_STATUS and the revision at bit 8 of ID
set status_bit [new_net ${prefix}_status_bit]
set id_bit [new_net ${prefix}_id_bit]
add_cell ${prefix}_status_bit_and sg13g2_and3_1 [dict create A $status_address B $local_read C $flag X $status_bit]
add_cell ${prefix}_id_bit_and sg13g2_and3_1 [dict create A $page_zero B $id_low C $local_read X $id_bit]
foreach {target extra bit} [list $read_bit2 $status_bit 2 $read_bit8 $id_bit 8] {
  set old [pin_net $target D]
  set merged [new_net ${prefix}_read_bit${bit}]
  add_cell ${prefix}_read_bit${bit}_or sg13g2_or2_1 [dict create A $old B $extra X $merged]
  [$target findITerm D] disconnect
  [$target findITerm D] connect $merged
  lappend rewired "[$target getName]/D from [$old getName] to [$merged getName]"
}

# Place each new cell at the mean of the cells it connects to, and let the
# new cells settle among themselves before legalizing them
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
set places {}
foreach inst $added {
  dict set places $inst [list $anchor_x $anchor_y]
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach other [neighbours $inst] {
      if {[dict exists $places $other]} {
        lassign [dict get $places $other] x y
      } else {
        lassign [$other getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      dict set places $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
dict for {inst place} $places {
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

# Legalize the new cells only, with every start cell locked where it is
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  lassign [$inst getLocation] x y
  note [format "Added %s (%s) at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach line $rewired {
  note "Rewired $line"
}

# Route every net of a new cell again
proc touched_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}
proc destroy_wires {nets} {
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}
set rerouted [touched_nets $added]
note "Took the wires off [destroy_wires $rerouted] of the [dict size $rerouted] nets of the new cells"

set drc_report $::env(REPORTS_DIR)/8_rev1_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
proc route_changed {} {
  global_route -end_incremental -allow_congestion
  detailed_route {*}$::route_args
  if {[repair_antennas]} {
    detailed_route {*}$::route_args
  }
  check_antennas
  set violations 0
  if {[file exists $::drc_report]} {
    set input [open $::drc_report r]
    set violations [regexp -all -line {^violation type:} [read $input]]
    close $input
  }
  note "Routing ends with $violations violations"
  if {$violations > 0} {
    error "The ECO's detailed routing left $violations violations ($::drc_report)"
  }
  if {![design_is_routed]} {
    error "The ECO left unrouted nets"
  }
}
route_changed
read_extraction 8_rev1_round0
set after [report_slack "Change routed"]

# Repair hold, then setup, on the new cells' paths in rounds, buffering new
# nets only, as the change's paths are the only ones it touched
set margin $::env(TILE_REV1_HOLD_MARGIN)
for {set round 1} {$round <= $::env(TILE_REV1_ROUNDS)} {incr round} {
  lassign $after setup hold
  if {$setup >= 0 && $hold >= $margin} {
    break
  }
  set states_before [cell_states]
  set count_before [llength [$block getInsts]]
  global_route -start_incremental
  repair_timing -hold -hold_margin $margin -skip_gate_cloning -verbose
  repair_timing -setup -skip_gate_cloning -skip_buffer_removal -verbose
  set fresh {}
  foreach inst [$block getInsts] {
    if {![dict exists $states_before [$inst getName]]} {
      lappend fresh $inst
    }
  }
  set changed {}
  dict for {name state} [cell_states] {
    if {[dict exists $states_before $name] && [dict get $states_before $name] ne $state} {
      lappend changed [$block findInst $name]
    }
  }
  note "Round $round added [llength $fresh] cells and changed [llength $changed]"
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $fresh $inst] < 0 && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets [touched_nets [concat $fresh $changed]]
  destroy_wires $nets
  set rerouted [dict merge $rerouted $nets]
  lappend added {*}$fresh
  route_changed
  read_extraction 8_rev1_round$round
  set after [report_slack "Round $round routed and extracted"]
}

# Compare the start cells with the result
set end_states [cell_states]
set moved 0
set resized 0
set removed 0
dict for {name state} $start_states {
  if {![dict exists $end_states $name]} {
    incr removed
    note "Removed $name"
    continue
  }
  set now [dict get $end_states $name]
  if {[lindex $now 0] ne [lindex $state 0]} {
    incr resized
    note "Resized $name from [lindex $state 0] to [lindex $now 0]"
  }
  if {[lrange $now 1 2] ne [lrange $state 1 2]} {
    incr moved
    note "Moved $name"
  }
}
note [format "Cells added %d, resized %d, moved %d, removed %d; nets rerouted %d" [llength $added] $resized $moved \
  $removed [dict size $rerouted]]
note [format "Timing before: setup %.3f ns, hold %.3f ns. After: setup %.3f ns, hold %.3f ns" {*}$before {*}$after]
if {$moved || $removed} {
  error "The ECO moved or removed start cells"
}

# List the chains in shift order for the shift simulation
set chain_file $::env(TILE_REV1_CHAINS)
set output [open $chain_file w]
puts $output "# Scan chains of the tia_tile top after the revision 1 ECO, traced by flow/tia_tile/eco_rev1.tcl"
puts $output "# chain\tposition\tinstance\tkind\tdomain"
foreach bit $::scan_chains {
  set traced [trace_chain $block $bit]
  if {[string match error:* $traced]} {
    error $traced
  }
  set position 0
  set lockups 0
  foreach element $traced {
    set domain [clock_domain [$element findITerm [expr {[is_lockup $element] ? "GATE_N" : "CLK"}]]]
    if {[is_lockup $element]} {
      puts $output [join [list $bit - [string map {\\ {}} [$element getName]] lockup $previous_domain] "\t"]
      continue
    }
    puts $output [join [list $bit $position [string map {\\ {}} [$element getName]] flop $domain] "\t"]
    set previous_domain $domain
    incr position
  }
  note "Chain $bit: $position flops"
}
close $output

# Fill and connect the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $report
orfs_write_db $::env(TILE_REV1_OUTPUT)
