# Core clock trunk to the partitions

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] clock_cells.tcl]
source [file join [file dirname [info script]] scan.tcl]

set geometry [tile_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [dict get $geometry row_height]

# Find the core clock port buffer and the net that it drives
set port_net [[$block findBTerm core_clk] getNet]
set port_iterms [$port_net getITerms]
if {[llength $port_iterms] != 1} {
  error "core_clk should reach only its port buffer, it reaches [llength $port_iterms] pins"
}
set port_buffer [[lindex $port_iterms 0] getInst]
set root_net [[$port_buffer findITerm X] getNet]
set pin_x [expr {[lindex [$port_buffer getLocation] 0] / double($dbu)}]

# Take the partition clock pins, the SRAM clock pins and the test mux input off the root net
set partition_pins {}
foreach index {0 1 2 3} {
  set iterm [[$block findInst u_channel$index] findITerm core_clk]
  if {[$iterm getNet] ne $root_net} {
    error "u_channel$index/core_clk is not on the core clock root net"
  }
  $iterm disconnect
  lappend partition_pins $iterm
}
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    foreach pin {A_CLK B_CLK} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne $root_net} {
        error "[$inst getName]/$pin is not on the core clock root net"
      }
      $iterm disconnect
      lappend sram_pins $iterm
    }
  }
}
set mux_input [[$block findInst $::scan_clock_mux] findITerm A1]
if {[$mux_input getNet] ne $root_net} {
  error "$::scan_clock_mux/A1 is not on the core clock root net"
}
$mux_input disconnect
puts "Took [llength $partition_pins] partition pins, [llength $sram_pins] SRAM pins and the cfg test mux off the core clock"

# Give each level of the trunk a row of its own, the leaves nearest the
# partitions, so that lines running over one another never meet
lassign [dict get $geometry north_strip] north_llx north_lly north_urx north_ury
set leaf_y [expr {$north_lly + $::env(TILE_TRUNK_ROW) * $row_height}]
set branch_y [expr {$leaf_y + $row_height}]
set trunk_y [expr {$leaf_y + 2 * $row_height}]

# Move the top's own sinks to a tap of their own in the middle of the logic band,
# which the tree builder then fans out. The tap hangs on the port buffer only
# until the trunk stands.
set top_y [expr {($trunk_y + [dict get $geometry sram_y]) / 2.0}]
set top_root [clock_cell $::env(TILE_TRUNK_CELL) core_clock_top_root $root_net $pin_x $top_y]
set top_net [[$top_root findITerm X] getNet]
set moved 0
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getInst] eq $top_root} {
    continue
  }
  $iterm disconnect
  $iterm connect $top_net
  incr moved
}
puts "Moved $moved top sinks and gates to [$top_net getName]"

# Run the trunk down from the pin and along the row above the partitions,
# then split it as an H-tree so that every partition pin is reached through
# the same cells and the same wire length
set step $::env(TILE_TRUNK_STEP)
set pin_offset [channel_pin_x core_clk]
set pins_x [lmap x [dict get $geometry channel_x] {expr {$x + $pin_offset}}]
set center_x [expr {([lindex $pins_x 1] + [lindex $pins_x 2]) / 2.0}]
set feed [clock_cell $::env(TILE_TRUNK_CELL) core_clock_trunk_feed $root_net $pin_x $trunk_y]
set net [clock_line [[$feed findITerm X] getNet] $pin_x $center_x $trunk_y $step $::env(TILE_TRUNK_CELL) core_clock_trunk_feed]
set root [clock_cell $::env(TILE_TRUNK_BRANCH_CELL) core_clock_trunk_root $net $center_x $trunk_y]
set root_out [[$root findITerm X] getNet]
foreach side {west east} pair {{0 1} {2 3}} {
  lassign $pair first second
  set branch_x [expr {([lindex $pins_x $first] + [lindex $pins_x $second]) / 2.0}]
  set net [clock_line $root_out $center_x $branch_x $branch_y $step $::env(TILE_TRUNK_CELL) core_clock_trunk_$side]
  set branch [clock_cell $::env(TILE_TRUNK_BRANCH_CELL) core_clock_trunk_${side}_branch $net $branch_x $branch_y]
  set branch_out [[$branch findITerm X] getNet]
  foreach index $pair {
    set x [lindex $pins_x $index]
    set net [clock_line $branch_out $branch_x $x $leaf_y $step $::env(TILE_TRUNK_CELL) core_clock_trunk_$index]
    set leaf [clock_cell $::env(TILE_TRUNK_LEAF_CELL) core_clock_trunk_leaf$index $net $x $leaf_y]
    [lindex $partition_pins $index] connect [[$leaf findITerm X] getNet]
  }
}
puts [format "Built the core clock trunk in rows from y %.2f um to partition pins at x %s um" $leaf_y [join [lmap x $pins_x {format %.2f $x}] ", "]]

# Feed the top's tap from the trunk root through a branch cell of its own. Skew
# is judged with early and late derates, and only the path that a top sink
# shares with a partition sink is spared them. Split at the port buffer, as in
# T14, that path was the buffer alone. The branch cell keeps the delay cells
# that the tap gets after the tree off the root's dont_touch net.
set top_branch [clock_cell $::env(TILE_TRUNK_CELL) core_clock_top_branch $root_out $center_x [expr {$trunk_y + $row_height}]]
[$top_root findITerm A] disconnect
[$top_root findITerm A] connect [[$top_branch findITerm X] getNet]
puts "Fed [$top_root getName] from [$root getName] through [$top_branch getName]"

# Keep the trunk as built through repair and legalization
set trunk_cells [get_cells core_clock_trunk*]
set_dont_touch $trunk_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $trunk_cells -filter "direction == output"]]
foreach cell $trunk_cells {
  [$block findInst [get_full_name $cell]] setPlacementStatus FIRM
}
puts "Kept [llength $trunk_cells] trunk cells"

# Hand the tree builder the top's tap, the cfg_clk tree behind its test mux and
# every gated net, so that it leaves the trunk alone
set tree_nets [list [$top_net getName] [[[[$block findInst $::scan_clock_mux] findITerm X] getNet] getName]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(TILE_CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
puts "The tree builder takes [llength $tree_nets] nets"
