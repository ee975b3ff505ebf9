# SRAM tie cells at their pins

# Move the tie cell of each tied SRAM pin to the second row outside the SRAM's
# keep-out on its pin edge, below or above the pin, and leave the rest to
# detailed placement. Global placement gathered the edge FIFO's 130 tie cells
# in the east column at the strip's corner, and their nets then ran along the
# pin edge from there, where global routing overflowed (GRT-0116).
source [file join [file dirname [info script]] geometry.tcl]
set tie_geometry [channel_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
set row_height [expr {round([dict get $tie_geometry row_height] * $dbu)}]
set site_width [expr {round([dict get $tie_geometry site_width] * $dbu)}]
set core_lly [expr {round([lindex [dict get $tie_geometry core] 1] * $dbu)}]
set core_llx [expr {round([lindex [dict get $tie_geometry core] 0] * $dbu)}]

set moved 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set box [$sram getBBox]
  if {[$sram getOrient] eq "MX"} {
    set y [expr {[$box yMax] + $halo}]
    set y [expr {$core_lly + (($y - $core_lly + $row_height - 1) / $row_height + 1) * $row_height}]
  } else {
    set y [expr {[$box yMin] - $halo - $row_height}]
    set y [expr {$core_lly + (($y - $core_lly) / $row_height - 1) * $row_height}]
  }
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach other [$net getITerms] {
      set tie [$other getInst]
      if {$tie eq $sram || ![string match {sg13g2_tie*} [[$tie getMaster] getName]] || [$tie isFixed] || [$tie isDoNotTouch]} {
        continue
      }
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$tie getMaster] getWidth] / 2}]
      set x [expr {$core_llx + (($x - $core_llx) / $site_width) * $site_width}]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "Moved $moved SRAM tie cells to their pins"
