# Partition abstract

read_db $::env(VIEW_DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Add to a sum in a dictionary
proc add {name key value} {
  upvar $name sums
  if {[dict exists $sums $key]} {
    set value [expr {[dict get $sums $key] + $value}]
  }
  dict set sums $key $value
}

# Read the cells' antenna figures as loaded. The database's antenna models
# are not reachable from Tcl, so write each library back out as LEF and read
# the figures from its pins.
set cell_lef $::env(VIEW_OUTPUT).cells
set cell_gate {}
set cell_diff {}
set cell_partial {}
foreach lib [[ord::get_db] getLibs] {
  odb::write_lef $lib $cell_lef
  set input [open $cell_lef r]
  set master ""
  set pin ""
  foreach line [split [read $input] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set master [lindex $words 1] }
      PIN { set pin [lindex $words 1]; set model OXIDE1 }
      ANTENNAMODEL { set model [lindex $words 1] }
      ANTENNAGATEAREA {
        if {$model eq "OXIDE1"} {
          set area [lindex $words 1]
          if {![dict exists $cell_gate $master/$pin] || [dict get $cell_gate $master/$pin] < $area} {
            dict set cell_gate $master/$pin $area
          }
        }
      }
      ANTENNADIFFAREA { add cell_diff $master/$pin [lindex $words 1] }
      ANTENNAPARTIALMETALAREA - ANTENNAPARTIALCUTAREA {
        dict lappend cell_partial $master/$pin [lindex $words 4] [lindex $words 1]
      }
    }
  }
  close $input
}
file delete $cell_lef
puts "Antenna figures on [dict size $cell_gate] gate and [dict size $cell_diff] diffusion pins of the cells"

# Sum the routed wire and cut area of a net by layer. The router's patches
# (RECT) are left out, since the decoder gives their corners to no Tcl caller.
# None exceeded 0.12 um2 on the routed partition's pin nets.
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set wire_opcodes [set odb::dbWireDecoder_$name] $name
}
proc wire_areas {net} {
  global dbu wire_opcodes
  set areas {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $areas
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set half_width 0
  set rule_width 0
  while {[set opcode [dict get $wire_opcodes [$decoder next]]] ne "END_DECODE"} {
    switch -- $opcode {
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [$decoder getLayer]
        set half_width [expr {[$layer getWidth] / 2.0}]
        set rule_width 0
        set previous {}
      }
      RULE {
        set half_width [expr {[[$decoder getRule] getWidth] / 2.0}]
        set rule_width 1
      }
      POINT - POINT_EXT {
        if {$opcode eq "POINT"} {
          lassign [$decoder getPoint] x y
          set extension $half_width
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {[llength $previous]} {
          lassign $previous x0 y0 extension0
          set length [expr {abs($x - $x0) + abs($y - $y0)}]
          if {$length > 0} {
            add areas [$layer getName] [expr {($length + $extension0 + $extension) * 2 * $half_width / double($dbu * $dbu)}]
          }
        }
        set previous [list $x $y $extension]
      }
      VIA - TECH_VIA {
        set via [expr {$opcode eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
        foreach box [$via getBoxes] {
          set cut [$box getTechLayer]
          if {[$cut getType] eq "CUT"} {
            add areas [$cut getName] [expr {[$box getDX] * [$box getDY] / double($dbu * $dbu)}]
          }
        }
        set layer [$decoder getLayer]
        if {!$rule_width} {
          set half_width [expr {[$layer getWidth] / 2.0}]
        }
        if {[llength $previous]} {
          lset previous 2 $half_width
        }
      }
    }
  }
  rename $decoder ""
  return $areas
}

# Gather the antenna figures of each signal pin
# A pin states the gates and diffusion on its net inside the block, and the
# net's own metal and cuts there, with the metal that its macros' pins state.
set pin_antennas {}
set blind {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set gate 0.0
  set diffusion 0.0
  set areas [wire_areas $net]
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $cell_gate $key]} {
      set gate [expr {$gate + [dict get $cell_gate $key]}]
    }
    if {[dict exists $cell_diff $key]} {
      set diffusion [expr {$diffusion + [dict get $cell_diff $key]}]
    }
    if {[dict exists $cell_partial $key]} {
      foreach {name area} [dict get $cell_partial $key] {
        add areas $name $area
      }
    }
  }
  if {![llength [$net getITerms]] && [$net getWire] eq "NULL"} {
    continue
  }
  if {$gate == 0 && $diffusion == 0} {
    lappend blind [$bterm getName]
    continue
  }
  set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set lines {}
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[dict exists $areas $name]} {
      set keyword [expr {[$layer getType] eq "CUT" ? "ANTENNAPARTIALCUTAREA" : "ANTENNAPARTIALMETALAREA"}]
      lappend lines [format "    %s %.4f LAYER %s ;" $keyword [dict get $areas $name] $name]
    }
  }
  if {$diffusion > 0} {
    lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diffusion $pin_layer]
  }
  if {$gate > 0} {
    lappend lines "    ANTENNAMODEL OXIDE1 ;"
    lappend lines [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $pin_layer]
  }
  dict set pin_antennas [$bterm getName] $lines
}

# Refuse pins whose cells state no antenna figure. Such a pin hides its net's
# gates and diodes from the tile's antenna repair and check.
if {[llength $blind]} {
  error "No gate or diffusion area on [llength $blind] signal pins: [lrange $blind 0 9]"
}
puts "Antenna figures on [dict size $pin_antennas] signal pins"

# Write pins and the flow's own obstructions first
set draft $::env(VIEW_OUTPUT).draft
puts "Writing the abstract of $::env(VIEW_DESIGN) from $::env(VIEW_DATABASE)"
write_abstract_lef -bloat_occupied_layers $draft

# Replace the obstructions with the whole outline on every listed layer. The
# flow covers only the core box, which leaves the partition's own wires in the
# margin between core and edge open to the tile's router.
set width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set obstructions [list "  OBS"]
foreach layer $::env(VIEW_BLOCKED_LAYERS) {
  if {[$tech findLayer $layer] eq "NULL"} {
    error "Unknown layer $layer"
  }
  lappend obstructions "    LAYER $layer ;"
  lappend obstructions [format "      RECT 0 0 %.3f %.3f ;" $width $height]
}
lappend obstructions "  END"

set input [open $draft r]
set lines [split [read $input] "\n"]
close $input
set output [open $::env(VIEW_OUTPUT) w]
set skipping 0
set replaced 0
set pin ""
set annotated 0
foreach line $lines {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set pin [string map {\\ ""} $pin]
  }
  if {$line eq "    PORT" && [dict exists $pin_antennas $pin]} {
    puts $output [join [dict get $pin_antennas $pin] "\n"]
    dict unset pin_antennas $pin
    incr annotated
  }
  if {$line eq "  OBS"} {
    set skipping 1
    continue
  }
  if {$skipping} {
    if {$line eq "  END"} {
      set skipping 0
    }
    continue
  }
  if {!$replaced && [regexp {^END } $line] && [string match "END $::env(VIEW_DESIGN)" $line]} {
    puts $output [join $obstructions "\n"]
    set replaced 1
  }
  puts $output $line
}
close $output
file delete $draft
if {!$replaced} {
  error "No END $::env(VIEW_DESIGN) in the abstract"
}
if {[dict size $pin_antennas]} {
  file delete $::env(VIEW_OUTPUT)
  error "No PORT in the abstract for the antenna figures of [dict keys $pin_antennas]"
}

# Refuse an abstract without its supply pins on the grid's top layer
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    error "$net has no block pin"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set supply_layers $net [[$box getTechLayer] getName] 1
    }
  }
  puts "$net pins on [dict keys [dict get $supply_layers $net]]"
  if {![dict exists $supply_layers $net $::env(VIEW_SUPPLY_LAYER)]} {
    error "$net has no pin on $::env(VIEW_SUPPLY_LAYER)"
  }
}
puts [format "Abstract %.2f x %.2f um, blocked on %s, antenna figures on %d pins" \
  $width $height $::env(VIEW_BLOCKED_LAYERS) $annotated]
