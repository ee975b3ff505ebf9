# Antenna diodes at the partition pins

source [file join [file dirname [info script]] geometry.tcl]

set geometry [tile_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [expr {round([dict get $geometry row_height] * $dbu)}]
set diode [tile_master sg13g2_antennanp]

# Protect every net that crosses a partition edge at the top: a diode beside
# each partition input, and beside each gate that a partition output drives.
# The router's antenna repair also reads the partition pins' figures in the
# abstract. The diodes stay because a stricter reading of the kit's rule, in
# which a driver joined only from the pin's layer up does not protect the
# layers below, flagged top gates on partition outputs in T6.
proc add_diode {net x y name} {
  upvar block block diode diode
  set inst [odb::dbInst_create $block $diode $name]

  # Open a kept net, such as a clock trunk leaf, just for the connection
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  $inst setLocation [expr {$x - [$diode getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

set inputs 0
set outputs 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CHANNEL_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set name "antenna_[$inst getName]_[regsub -all {[^A-Za-z0-9_]} [[$iterm getMTerm] getName] _]"

    # Put an input's diode in the first free row beyond the partition edge that holds the pin
    if {[$iterm isInputSignal]} {
      if {[$pin yMax] >= [$box yMax]} {
        set y [expr {[$box yMax] + $row}]
      } else {
        set y [expr {[$box yMin] - $row}]
      }
      add_diode $net $x $y $name
      incr inputs
      continue
    }

    # Put a diode right beside every gate that an output drives
    set index 0
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {[$load isOutputSignal] || [[$gate getMaster] isBlock] || [[$gate getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      set gate_box [$gate getBBox]
      add_diode $net [expr {[$gate_box xMax] + [$diode getWidth] / 2}] [$gate_box yMin] ${name}_$index
      incr index
      incr outputs
    }
  }
}
puts "Added $inputs antenna diodes at partition inputs and $outputs beside the gates that partition outputs drive"

# Legalize the diodes among the placed cells and connect their supplies
detailed_placement
check_placement -verbose
source [file join [file dirname [info script]] connect_supplies.tcl]
