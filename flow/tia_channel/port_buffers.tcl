# North port buffers in the side columns

# Move a north port buffer that global placement left between the ends of the
# SRAM strips to the column below its pin, at the same height. Such a buffer in
# the histogram channel took its net across two strips, where the global router
# has no track (GRT-0116 with 38 overflows on one net).
source [file join [file dirname [info script]] geometry.tcl]
set geometry [channel_geometry]
lassign [dict get $geometry core] core_llx core_lly core_urx core_ury
set strip_low [dict get $geometry sram_llx]
set strip_high [dict get $geometry sram_urx]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] < round($core_ury * $dbu)} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x + [[$inst getMaster] getWidth] <= round($strip_low * $dbu) || $x >= round($strip_high * $dbu)} {
      continue
    }
    $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
    puts [format "Moved %s of %s from x %.2f to the column at x %.2f" [$inst getName] [$bterm getName] \
      [expr {$x / double($dbu)}] [expr {$pin_x / double($dbu)}]]
    incr moved
  }
}
puts "Moved $moved north port buffers out of the strips' span"
