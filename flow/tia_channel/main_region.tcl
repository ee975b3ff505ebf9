# Interval calculation south of the SRAM strips

source [file join [file dirname [info script]] geometry.tcl]

# Bring the cells of the listed modules that global placement put north of the
# edge FIFO strip back south, into rows around the mean height of the module's
# other cells. Left free, the placer split the interval calculation between the
# main region and the histogram channel, and its own nets then ran round the
# strips through a side column (262 fF on one X1 output, 0.59 ns of setup lost
# at sign-off). Stacked in the rows right below the strip, the returning cells
# crowded the edge FIFO's pin edge, and detailed routing stalled at 322 Metal2
# violations. A fence does not serve, since placement then keeps the other
# cells and the later repair buffers out of the main region.
set geometry [channel_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top [expr {round(([dict get $geometry fifo_y] - $::env(SRAM_HALO)) * $dbu)}]
set row_height [expr {round([dict get $geometry row_height] * $dbu)}]
set core_lly [expr {round([lindex [dict get $geometry core] 1] * $dbu)}]

proc region_member {inst} {
  foreach pattern $::env(MAIN_REGION_MODULES) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Split the members into those already south of the strips and those to return
set south_y {}
set returning {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![region_member $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y + [[$inst getMaster] getHeight] <= $top} {
    lappend south_y $y
  } else {
    lappend returning $inst
  }
}

# Spread the returning cells over rows centred on the mean height of the others
if {[llength $south_y]} {
  set centre [expr {[tcl::mathop::+ {*}$south_y] / [llength $south_y]}]
} else {
  set centre [expr {$top - $::env(MAIN_REGION_RETURN_ROWS) * $row_height}]
}
set rows $::env(MAIN_REGION_RETURN_ROWS)
set first [expr {max($core_lly, min($top - ($rows + 1) * $row_height, $centre - $rows / 2 * $row_height))}]
set first [expr {$core_lly + (($first - $core_lly) / $row_height) * $row_height}]
foreach inst $returning {
  lassign [$inst getLocation] x y
  set row [expr {(($y - $top) / $row_height) % $rows}]
  $inst setLocation $x [expr {$first + $row * $row_height}]
}
puts [format "Moved %d cells of %s into rows from y %.2f um, below the strips at y %.2f um" [llength $returning] \
  $::env(MAIN_REGION_MODULES) [expr {$first / double($dbu)}] [expr {$top / double($dbu)}]]
