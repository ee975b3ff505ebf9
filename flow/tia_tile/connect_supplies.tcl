# Supply connections

# Connect every cell to the grid. global_connect passes over dont-touch cells,
# so the hand-built clock and port cells are released for it and kept again.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

# Count cells left with a supply pin on no net
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
puts "Connected supplies, [llength $kept] dont-touch cells included, $open supply pins open"
if {$open} {
  error "$open supply pins are on no net"
}
