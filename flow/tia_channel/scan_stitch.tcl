# Scan chains by location

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sort scan flops into a serpentine order. Columns run west to east, each
# visited in bands that alternate north and south, so that no link crosses
# more than one column and none spans an SRAM strip.
proc serpentine {insts column band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set stripe [expr {int($x / $column)}]
    set row [expr {int($y / $band)}]
    set visit [expr {$stripe % 2 ? -$row : $row}]
    set across [expr {($stripe + $row) % 2 ? -$x : $x}]
    lappend keyed [list $stripe $visit $across [$inst getName] $inst]
  }
  set ordered {}
  set keyed [lsort -index 3 $keyed]
  foreach index {2 1 0} {
    set keyed [lsort -integer -index $index $keyed]
  }
  foreach entry $keyed {
    lappend ordered [lindex $entry 4]
  }
  return $ordered
}

# Place a new cell at a location in database units
proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Release the test-control buffers, which only the flow's buffer removal had
# to leave alone, so that repair_design can buffer the scan enable tree
foreach buffer [get_cells -quiet {scan_en_input_buffer* test_mode_input_buffer*}] {
  unset_dont_touch $buffer
}

# Split the scan flops by clock domain
set fwd_capture {}
set fwd_other {}
set core {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain eq "fwd"} {
    if {[string match u_lane_capture/capture_* [$inst getName]]} {
      lappend fwd_capture $inst
    } else {
      lappend fwd_other $inst
    }
  } elseif {$domain eq "core"} {
    lappend core $inst
  } else {
    error "[$inst getName] has no clock from fwd_clk or core_clk"
  }
}

# Order the forwarded-clock flops first, capture register ahead of the FIFO
# entries, so that the lockup latch takes its clock from the gated entry branch
# and never from the faster capture branch
set column [expr {round($::env(SCAN_COLUMN) * $dbu)}]
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set fwd [concat [serpentine $fwd_capture $column $band] [serpentine $fwd_other $column $band]]
set core [serpentine $core $column $band]
set total [expr {[llength $fwd] + [llength $core]}]
puts "Scan flops: [llength $fwd] on fwd_clk, [llength $core] on core_clk"

# Cut the order into balanced chains, the forwarded-clock flops at the head of chain 0
set order [concat $fwd $core]
set chains {}
for {set index 0} {$index < $::scan_chain_count} {incr index} {
  set first [expr {$index * $total / $::scan_chain_count}]
  set last [expr {($index + 1) * $total / $::scan_chain_count - 1}]
  # Swap the nearest later flop that can end a chain into the last place when
  # the chain's final clock domain has none, as when its tail holds only
  # datapath registers
  if {[chain_end_index [lrange $order $first $last]] < 0} {
    set domain [clock_domain [[lindex $order $last] findITerm CLK]]
    for {set later [expr {$last + 1}]} {$later < $total} {incr later} {
      set inst [lindex $order $later]
      if {[clock_domain [$inst findITerm CLK]] eq $domain && [can_end_chain $inst]} {
        set order [lreplace $order $later $later [lindex $order $last]]
        set order [lreplace $order $last $last $inst]
        puts "Swapped [$inst getName] to the end of chain $index"
        break
      }
    }
  }
  set chain [lrange $order $first $last]

  # End the chain on a flop with a reset, and never on a synchronizer's first stage
  set chain [end_on_reset_flop $chain]
  if {[is_first_stage [lindex $chain end]]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }
  lappend chains $chain
}

# Stitch each chain, with an input buffer at scan_in and an output buffer at scan_out
set buffer_master [$db findMaster sg13g2_buf_2]
set listing {}
for {set index 0} {$index < $::scan_chain_count} {incr index} {
  set chain [lindex $chains $index]

  # Buffer the scan input
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in${index}_buffer"]
  [$buffer findITerm A] connect [$bterm getNet]
  set net [odb::dbNet_create $block "scan_in${index}_buffered"]
  [$buffer findITerm X] connect $net
  place_near $buffer [$box xMin] [expr {[$box yMin] - round(20 * $dbu)}]

  set previous_domain ""
  set previous ""
  set position 0
  foreach inst $chain {
    set domain [clock_domain [$inst findITerm CLK]]

    # Hold data for half a cycle where the chain leaves the forwarded-clock domain
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block [$db findMaster $::scan_lockup_master] "scan_lockup${index}"]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup${index}_tie"]
      set reset [odb::dbNet_create $block "scan_lockup${index}_reset"]
      [$tie findITerm L_HI] connect $reset
      [$latch findITerm RESET_B] connect $reset
      set net [odb::dbNet_create $block "scan_lockup${index}_q"]
      [$latch findITerm Q] connect $net
      lassign [$previous getLocation] x y
      place_near $latch $x $y
      place_near $tie $x $y
      lappend listing [list $index - [$latch getName] lockup $previous_domain]
      puts "Lockup latch after [$previous getName] in chain $index"
    }

    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $net
    }
    lappend listing [list $index $position [$inst getName] flop $domain]
    incr position
    set previous_domain $domain
    set previous $inst
  }

  # Replace the tie cell on scan_out with a buffer from the last flop
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_out\[$index\] is driven by [$tie getName], expected a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out${index}_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  place_near $buffer [$box xMin] [expr {[$box yMin] - round(20 * $dbu)}]
  puts [format "Chain %d: %d flops from %s to %s" $index $position [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

# Write the chain order for the shift simulation
set file_name $::env(SCAN_CHAINS_FILE)
file mkdir [file dirname $file_name]
set output [open $file_name w]
puts $output "# Scan chains of tia_channel, written by flow/tia_channel/scan_stitch.tcl"
puts $output "# chain\tposition\tinstance\tkind\tdomain"
foreach entry $listing {
  lassign $entry index position name kind domain
  puts $output [join [list $index $position [string map {\\ {}} $name] $kind $domain] "\t"]
}
close $output
puts "Wrote $file_name"
