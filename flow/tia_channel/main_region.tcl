# Interval calculation south of the SRAM strips

source [file join [file dirname [info script]] geometry.tcl]

# Bring the cells of the listed modules that global placement put north of the
# edge FIFO strip back into the top rows of the main region. Left free, the
# placer split the interval calculation between the main region and the
# histogram channel, and its own nets then ran round the strips through a side
# column (262 fF on one X1 output, 0.59 ns of setup lost at sign-off). A fence
# does not serve, since the buffers that later repairs add would be kept out.
set geometry [channel_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top [expr {round(([dict get $geometry fifo_y] - $::env(SRAM_HALO)) * $dbu)}]
set row_height [expr {round([dict get $geometry row_height] * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y + [[$inst getMaster] getHeight] <= $top} {
    continue
  }
  foreach pattern $::env(MAIN_REGION_MODULES) {
    if {[string match $pattern [$inst getName]]} {
      # Stack the returning cells over the top rows, spreading them by their old height
      set depth [expr {(($y - $top) / $row_height) % $::env(MAIN_REGION_RETURN_ROWS) + 1}]
      $inst setLocation $x [expr {$top - ($depth + 1) * $row_height}]
      incr moved
      break
    }
  }
}
puts [format "Moved %d cells of %s below y %.2f um" $moved $::env(MAIN_REGION_MODULES) [expr {$top / double($dbu)}]]
