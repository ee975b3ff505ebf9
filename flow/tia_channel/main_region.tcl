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

# Bring back south the repair buffers that global placement's timing repair put
# between returned cells. They belong to no listed module, so the step above
# leaves them north of the strips, where a net from a returned cell runs up
# round the strip to its buffer and back down to a returned load. In the
# larger-outline trial, u_interval_calc/period_excess[23] lost 1.9 ns that way
# (0.13 pF on an sg13g2_xnor2_1 output, its buffer 390 um north of both ends).
# A tree of such buffers is returned when the cell that drives it and every
# load at its ends lie south of the strips; each buffer goes to the mean place
# of the driver and its own loads, and detailed placement legalizes it.
proc repair_buffer {inst} {
  return [expr {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && ![$inst isDoNotTouch] \
    && [$inst getPlacementStatus] eq "PLACED"}]
}

proc buffer_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The cell that drives a buffer tree, or "" for a port or an undriven net
proc tree_root {inst} {
  set net [buffer_net $inst 0]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} {
      return ""
    }
    if {![repair_buffer $driver]} {
      return $driver
    }
    set net [buffer_net $driver 0]
  }
  return ""
}

# The loads at the ends of a buffer tree, "" standing for a port
proc tree_ends {inst} {
  set ends {}
  set net [buffer_net $inst 1]
  if {$net eq "NULL"} {
    return {""}
  }
  if {[llength [$net getBTerms]]} {
    lappend ends ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[repair_buffer $load]} {
      lappend ends {*}[tree_ends $load]
    } else {
      lappend ends $load
    }
  }
  return $ends
}

proc south_of_strips {inst top} {
  if {$inst eq ""} {
    return 0
  }
  lassign [$inst getLocation] x y
  return [expr {$y + [[$inst getMaster] getHeight] <= $top}]
}

set stray {}
foreach inst [$block getInsts] {
  if {![repair_buffer $inst] || [south_of_strips $inst $top]} {
    continue
  }
  set root [tree_root $inst]
  if {![south_of_strips $root $top]} {
    continue
  }
  set ends [tree_ends $inst]
  if {![llength $ends]} {
    continue
  }
  set south 1
  foreach load $ends {
    if {![south_of_strips $load $top]} {
      set south 0
      break
    }
  }
  if {$south} {
    lappend stray [list $inst $root $ends]
  }
}
foreach entry $stray {
  lassign $entry inst root ends
  lassign [$root getLocation] root_x root_y
  set x 0
  set y 0
  foreach load $ends {
    lassign [$load getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {($root_x + $x / [llength $ends]) / 2}]
  set y [expr {($root_y + $y / [llength $ends]) / 2}]
  $inst setLocation $x [expr {$core_lly + (($y - $core_lly) / $row_height) * $row_height}]
}
puts [format "Moved %d repair buffers whose driver and loads lie below the strips" [llength $stray]]
