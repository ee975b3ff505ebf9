# Tile abstract against the layout, and the lane pin order

foreach name {HANDOFF_DATABASE HANDOFF_DESIGN COMPARE_LEF COMPARE_SUPPLY_LAYER COMPARE_REPORT PIN_ORDER_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "compare_abstract.tcl: $name is not set"
    exit 1
  }
}
file delete $::env(COMPARE_REPORT) $::env(PIN_ORDER_TABLE)
foreach file_name [list $::env(HANDOFF_DATABASE) $::env(COMPARE_LEF)] {
  if {![file exists $file_name] || [file size $file_name] == 0} {
    puts "compare_abstract.tcl: no $file_name"
    exit 1
  }
}

read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set design $::env(HANDOFF_DESIGN)
set failures {}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Return a box as layer and corners in um from the die's lower left corner
proc box_text {layer box} {
  set x0 [$::die xMin]
  set y0 [$::die yMin]
  return [list $layer [microns [expr {[$box xMin] - $x0}]] [microns [expr {[$box yMin] - $y0}]] \
    [microns [expr {[$box xMax] - $x0}]] [microns [expr {[$box yMax] - $y0}]]]
}

# Read the abstract's size and each pin's direction, use and shapes
set lef_pins {}
set lef_macro ""
set lef_size {}
set input [open $::env(COMPARE_LEF) r]
set pin ""
set layer ""
while {[gets $input line] >= 0} {
  if {[regexp {^MACRO\s+(\S+)} $line -> lef_macro]} {
    continue
  }
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    set lef_size [list [format %.3f $width] [format %.3f $height]]
    continue
  }
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    dict set lef_pins $pin shapes {}
    continue
  }
  if {$pin eq ""} {
    continue
  }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {[regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
    dict set lef_pins $pin direction $direction
  } elseif {[regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
    dict set lef_pins $pin use $use
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    set shapes [dict get $lef_pins $pin shapes]
    lappend shapes [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {format %.3f $value}]]
    dict set lef_pins $pin shapes $shapes
  }
}
close $input
puts "Read [dict size $lef_pins] pins of $lef_macro from $::env(COMPARE_LEF)"

# Compare the name and size with the die
set die_size [list [microns [expr {[$die xMax] - [$die xMin]}]] [microns [expr {[$die yMax] - [$die yMin]}]]]
set lines [list "Abstract [file tail $::env(COMPARE_LEF)] against [file tail $::env(HANDOFF_DATABASE)]"]
lappend lines "Macro $lef_macro, size [join $lef_size { by }] um, die [join $die_size { by }] um"
if {$lef_macro ne $design} {
  lappend failures "macro $lef_macro, not $design"
}
if {$lef_size ne $die_size} {
  lappend failures "size [join $lef_size { by }] um, die [join $die_size { by }] um"
}

# Compare each block pin's direction and shapes with the abstract's
set signal_pins 0
set supply_shapes 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $lef_pins $name]} {
    lappend failures "no pin $name in the abstract"
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [box_text [[$box getTechLayer] getName] $box]
    }
  }
  set lef_shapes [dict get $lef_pins $name shapes]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  if {$supply} {
    # Take only the supply layer's shapes, the pins that the tile hands over
    set shapes [lsearch -all -inline -exact -index 0 $shapes $::env(COMPARE_SUPPLY_LAYER)]
    set use [expr {[$bterm getSigType] eq "POWER" ? "POWER" : "GROUND"}]
    if {![dict exists $lef_pins $name use] || [dict get $lef_pins $name use] ne $use} {
      lappend failures "$name is not USE $use in the abstract"
    }
    foreach shape $lef_shapes {
      if {[lindex $shape 0] ne $::env(COMPARE_SUPPLY_LAYER)} {
        lappend failures "$name shape on [lindex $shape 0] in the abstract, not on $::env(COMPARE_SUPPLY_LAYER)"
        break
      }
    }
    if {![llength $shapes]} {
      lappend failures "$name has no shape on $::env(COMPARE_SUPPLY_LAYER) in the layout"
    }
    incr supply_shapes [llength $shapes]
  } else {
    set direction [$bterm getIoType]
    if {![dict exists $lef_pins $name direction] || [dict get $lef_pins $name direction] ne $direction} {
      lappend failures "$name is not DIRECTION $direction in the abstract"
    }
    incr signal_pins
  }
  if {[lsort $shapes] ne [lsort $lef_shapes]} {
    lappend failures "$name: layout [lsort $shapes], abstract [lsort $lef_shapes]"
  }
  dict unset lef_pins $name
}
foreach name [dict keys $lef_pins] {
  lappend failures "pin $name of the abstract is no block pin"
}
lappend lines "Compared $signal_pins signal pins and $supply_shapes supply shapes on $::env(COMPARE_SUPPLY_LAYER)"

# Trace each lane pin through its port buffers to the partition pin that it feeds
proc fed_partition_pin {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set instance [$iterm getInst]
    if {[[$instance getMaster] getType] eq "BLOCK"} {
      return [list $instance [[$iterm getMTerm] getName]]
    }
    if {$depth < 3} {
      foreach output [$instance getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [fed_partition_pin [$output getNet] [expr {$depth + 1}]]
          if {[llength $found]} {
            return $found
          }
        }
      }
    }
  }
  return {}
}

set rows {}
set lane_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(?:lane([0-3])_(?:data\[[0-9]+\]|marker)|fwd_clk([0-3])|fwd_rst_n([0-3]))$} $name -> a b c]} {
    continue
  }
  incr lane_pins
  set lane "$a$b$c"
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
  set found [fed_partition_pin [$bterm getNet] 0]
  if {![llength $found]} {
    lappend failures "$name reaches no partition pin"
    continue
  }
  lassign $found instance partition_pin
  set expected [string map [list "lane${lane}_" lane_ "fwd_clk$lane" fwd_clk "fwd_rst_n$lane" fwd_rst_n] $name]
  if {[$instance getName] ne "u_channel$lane" || $partition_pin ne $expected} {
    lappend failures "$name feeds [$instance getName]/$partition_pin, not u_channel$lane/$expected"
  }
  set outline [$instance getBBox]
  if {$x < [$outline xMin] - [$die xMin] || $x > [$outline xMax] - [$die xMin]} {
    lappend failures "$name at x [microns $x] um is not below [$instance getName]"
  }
  lappend rows [list $lane $x $name $layer $y [$instance getName] $partition_pin]
}
if {$lane_pins != 140} {
  lappend failures "$lane_pins lane pins in the layout, not 140"
}

# Name the partition pins that each group feeds, west to east: the marker,
# data bits 0 to 15, the forwarded clock, data bits 16 to 31 and the lane reset
set order [list lane_marker]
for {set bit 0} {$bit < 32} {incr bit} {
  if {$bit == 16} {
    lappend order fwd_clk
  }
  lappend order "lane_data\[$bit\]"
}
lappend order fwd_rst_n

# Write the lane pins west to east, with each one's slot in its group
set output [open $::env(PIN_ORDER_TABLE) w]
puts $output "# Lane pins of [file tail $::env(HANDOFF_DATABASE)] west to east, positions of pin centres from the die's lower left corner"
puts $output [join {port layer x_um y_um instance partition_pin slot} "\t"]
set slot 0
set previous ""
foreach row [lsort -integer -index 1 $rows] {
  lassign $row lane x name layer y instance partition_pin
  if {$lane ne $previous} {
    set slot 0
    set previous $lane
  }
  puts $output [join [list $name $layer [microns $x] [microns $y] $instance $partition_pin $slot] "\t"]
  if {$partition_pin ne [lindex $order $slot]} {
    lappend failures "$name in slot $slot of lane $lane, where the pin to [lindex $order $slot] belongs"
  }
  incr slot
}
close $output
puts "Wrote $::env(PIN_ORDER_TABLE) with [llength $rows] lane pins"

# Write the verdict as figures for the judge, with each mismatch as a comment
set output [open $::env(COMPARE_REPORT) w]
foreach line $lines {
  puts $output "# $line"
}
foreach failure $failures {
  puts $output "# FAIL  $failure"
}
puts $output [format "%-28s %d" abstract_mismatches [llength $failures]]
puts $output [format "%-28s %d" lane_pins [llength $rows]]
close $output
foreach line $lines {
  puts $line
}
foreach failure $failures {
  puts "FAIL  $failure"
}
puts "Wrote $::env(COMPARE_REPORT) with [llength $failures] mismatches"
if {[llength $failures]} {
  exit 1
}
