# Clock tree completion and timing repair

source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Remove the buffers that a net's lost loads leave driving nothing, up the tree
proc prune {net} {
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} {
      return
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Create a placed buffer driving a new net
proc add_cell {master name net_name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $net_name]
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

set mux [$block findInst u_fwd_clock_mux/u_cell]
lassign [$mux getLocation] mux_x mux_y

# Buffer the core_clk pin, which would otherwise drive the long wire to the
# root of the gate and SRAM tree itself
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {[$pin_box xMin] / double($dbu)}]
set pin_y [expr {[$pin_box yMin] / double($dbu) - 8.0}]
set input_buffer [insert_buffer -buffer_cell $::env(CLOCK_INPUT_CELL) -net core_clk -location [list $pin_x $pin_y] -buffer_name core_clk_input_buffer]
set input_buffer [$block findInst [get_full_name $input_buffer]]

# Feed the test clock mux straight from the core_clk pin. The tree builder
# balanced it to the core flops, which would put the whole forwarded-clock tree
# after them in shift mode and break hold on the lane pins, now core inputs.
set feed [$mux findITerm A1]
set old [$feed getNet]
$feed disconnect
prune $old
set x [$pin_box xMin]
set y [expr {[$pin_box yMin] - [um 20]}]
set net [[$input_buffer findITerm X] getNet]
set step [um $::env(TEST_CLOCK_STEP)]
set count 0

# Run the line down the west side column, then east to the mux
while {$y - $step > $mux_y} {
  set net [add_cell sg13g2_buf_8 test_clock_buffer$count test_clock$count $net $x $y]
  set y [expr {$y - $step}]
  incr count
}
set y $mux_y
while {$x + $step < $mux_x} {
  set net [add_cell sg13g2_buf_8 test_clock_buffer$count test_clock$count $net $x $y]
  set x [expr {$x + $step}]
  incr count
}
$feed connect $net
puts "Fed the test clock mux from core_clk through $count buffers"

# Hang the capture register on its own ungated branch off the mux output, a
# root buffer and a leaf buffer for every few flops in pin order
set capture {}
foreach inst [$block getInsts] {
  if {[string match u_lane_capture/capture_* [$inst getName]] && [is_scan_flop $inst]} {
    lassign [$inst getLocation] x y
    lappend capture [list $x $y $inst]
  }
}
set capture [lsort -integer -index 0 $capture]
foreach entry $capture {
  set clock_pin [[lindex $entry 2] findITerm CLK]
  set old [$clock_pin getNet]
  $clock_pin disconnect
  prune $old
}
set root [add_cell $::env(CAPTURE_ROOT_CELL) fwd_capture_root fwd_capture_clock [[$mux findITerm X] getNet] $mux_x [expr {$mux_y + [um 3.78]}]]
set leaves [expr {int(ceil([llength $capture] / double($::env(CAPTURE_LEAF_FANOUT))))}]
for {set leaf 0} {$leaf < $leaves} {incr leaf} {
  set first [expr {$leaf * [llength $capture] / $leaves}]
  set last [expr {($leaf + 1) * [llength $capture] / $leaves - 1}]
  set group [lrange $capture $first $last]
  set x [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / double([llength $group]))}]
  set net [add_cell $::env(CAPTURE_LEAF_CELL) fwd_capture_leaf$leaf fwd_capture_clock$leaf $root $x [expr {$mux_y - [um 3.78]}]]
  foreach entry $group {
    [[lindex $entry 2] findITerm CLK] connect $net
  }
}
puts "Hung [llength $capture] capture flops on $leaves leaf buffers of their own branch"

# Split clock nets that drive more than the Liberty fanout limit, which the tree
# builder leaves where a small gated tree gets a single level, into groups by location
estimate_parasitics -placement
set splits 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_} $master]} {
    set input [$inst findITerm A]
    set output [$inst findITerm X]
  } elseif {$master eq "sg13g2_slgcp_1"} {
    set input [$inst findITerm CLK]
    set output [$inst findITerm GCLK]
  } else {
    continue
  }
  set net [$output getNet]
  if {$net eq "NULL" || [clock_domain $input] eq ""} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $::env(CLOCK_MAX_FANOUT)} {
    continue
  }
  set groups [expr {int(ceil([llength $loads] / double($::env(CLOCK_MAX_FANOUT))))}]
  set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
    set pins [lmap entry $members {get_pins "[[[lindex $entry 2] getInst] getName]/[[[lindex $entry 2] getMTerm] getName]"}]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 0}]] / double($dbu) / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / double($dbu) / [llength $members]}]
    insert_buffer -buffer_cell $::env(CLOCK_SPLIT_CELL) -load_pins $pins -location [list $x $y] -buffer_name clock_split
  }
  incr splits
}
puts "Split $splits clock nets over the fanout limit"

# Connect the new cells' supplies, then keep the hand-built clock cells as they are
global_connect
foreach inst [$block getInsts] {
  if {[regexp {^(core_clk_input_buffer|test_clock_buffer|fwd_capture_)} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Time the tree with wires from a global route. Placement estimates run
# straight over the SRAM strips, and put sinks in the histogram channel up to
# 0.31 ns earlier than the routed detour through the side columns.
proc route_and_time {} {
  detailed_placement
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
}

# Open the routing state to edits. insert_buffer needs placement parasitics,
# and the router needs to hear of the edits before it routes again.
proc begin_edits {} {
  estimate_parasitics -placement
  global_route -start_incremental
}

set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] column_capacity.tcl]
detailed_placement
pin_access
route_and_time

# Sharpen slow clock edges. The tree builder leaves a few sinks, mostly past
# the SRAM strips, on a trunk buffer a millimetre away. Sinks whose slew at the
# slow corner passes the limit get a buffer beside them, one for each group of
# nearby sinks.
set reach [um $::env(CLOCK_SHARPEN_REACH)]
set sharpened 0
set groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_scan_flop $inst] || $master eq "sg13g2_slgcp_1"} {
    set pins [list [$inst findITerm CLK]]
  } elseif {[is_lockup $inst]} {
    set pins [list [$inst findITerm GATE_N]]
  } elseif {[[$inst getMaster] isBlock]} {
    set pins [list [$inst findITerm A_CLK] [$inst findITerm B_CLK]]
  } else {
    continue
  }
  foreach iterm $pins {
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[clock_domain $iterm] ne "" && [get_property $pin slew_max] > $::env(CLOCK_SHARPEN_SLEW)} {
      lassign [$inst getLocation] x y
      dict lappend groups [$iterm getNet] [list $x $y $pin]
    }
  }
}
begin_edits
dict for {net members} $groups {
  while {[llength $members]} {
    lassign [lindex $members 0] x0 y0
    set group {}
    set rest {}
    foreach member $members {
      lassign $member x y
      if {[llength $group] < $::env(CLOCK_MAX_FANOUT) && abs($x - $x0) + abs($y - $y0) <= $reach} {
        lappend group $member
      } else {
        lappend rest $member
      }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / double($dbu) / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / double($dbu) / [llength $group]}]
    insert_buffer -buffer_cell $::env(CLOCK_SHARPEN_CELL) -load_pins [lmap member $group {lindex $member 2}] \
      -location [list $x $y] -buffer_name clock_sharpen
    incr sharpened
    set members $rest
  }
}
puts "Added $sharpened buffers beside sinks with slow clock edges"
route_and_time

# Return the late arrival of a rising edge at a clock pin, in ns
proc late_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "No clock arrives at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Balance the core tree against the latest functional sink. Spare flops sit at
# the far ends of the regions and carry no functional path, so they set no
# target; they still count in the partition's skew.
set spare_sinks {}
dict for {index cells} [spare_groups $block] {
  dict set spare_sinks [dict get $cells u_flop] 1
}

# Return the latest arrival at the core sinks below a clock buffer or gate
proc subtree_latest {inst} {
  if {[dict exists $::subtree_latest $inst]} {
    return [dict get $::subtree_latest $inst]
  }
  set latest 0.0
  foreach iterm [tree_loads $inst] {
    set load [$iterm getInst]
    if {[tree_node $load]} {
      set time [subtree_latest $load]
    } elseif {[is_scan_flop $load] || [[$load getMaster] isBlock]} {
      set time [late_arrival $iterm]
    } else {
      continue
    }
    set latest [expr {max($latest, $time)}]
  }
  dict set ::subtree_latest $inst $latest
  return $latest
}

proc tree_node {inst} {
  return [expr {[regexp {^sg13g2_(buf_|slgcp_1)} [[$inst getMaster] getName]] \
    && ![regexp {^(core_clk_input_buffer|test_clock_buffer|fwd_capture_)} [$inst getName]]}]
}

proc tree_input {inst} {
  return [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
}

proc tree_loads {inst} {
  set output [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]]
  set net [$output getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}

# Delay whole subtrees that arrive early, from the root down. A buffer in front
# of a node whose every sink is more than the band ahead of the target delays
# all of them at once, where the leaf nets below it would each take one. In
# P18, balanced by leaf nets alone, the histogram channel's late registers set
# the target 0.2 ns above the rest, and 574 balance buffers took utilization
# to 52.87%. A trial on the same floorplan delayed 21 subtrees with 44 buffers.
set functional {}
foreach inst [$block getInsts] {
  if {[dict exists $spare_sinks $inst]} {
    continue
  }
  if {[is_scan_flop $inst]} {
    set pins [list [$inst findITerm CLK]]
  } elseif {[[$inst getMaster] isBlock]} {
    set pins [list [$inst findITerm A_CLK] [$inst findITerm B_CLK]]
  } else {
    continue
  }
  foreach iterm $pins {
    if {[clock_domain $iterm] eq "core"} {
      lappend functional [late_arrival $iterm]
    }
  }
}
set target [tcl::mathfunc::max {*}$functional]
set roots [lmap iterm [tree_loads $input_buffer] {
  expr {[tree_node [$iterm getInst]] && [clock_domain $iterm] eq "core" ? [$iterm getInst] : [continue]}
}]
set subtree_buffers 0
for {set round 0} {$round < $::env(CLOCK_SUBTREE_ROUNDS)} {incr round} {
  set ::subtree_latest {}
  set early {}
  set queue $roots
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set latest [subtree_latest $inst]
    if {$latest > 0.0 && $latest < $target - $::env(CLOCK_BALANCE_BAND)} {
      lappend early [list $inst $latest]
      continue
    }
    foreach iterm [tree_loads $inst] {
      if {[tree_node [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      }
    }
  }
  puts [format "Subtree round %d: %d early subtrees below the target %.3f ns" $round [llength $early] $target]
  if {![llength $early]} {
    break
  }
  begin_edits
  foreach entry $early {
    lassign $entry inst latest
    set gap [expr {$target - $::env(CLOCK_BALANCE_BAND) / 2.0 - $latest}]
    set steps [expr {max(1, min($::env(CLOCK_SUBTREE_MAX_STEPS), round($gap / $::env(CLOCK_SUBTREE_STEP))))}]
    set pin [tree_input $inst]
    lassign [$inst getLocation] x y
    for {set step 0} {$step < $steps} {incr step} {
      insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) -load_pins [get_pins "[$inst getName]/[[$pin getMTerm] getName]"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_subtree
      incr subtree_buffers
    }
  }
  route_and_time
}
puts "Delayed early subtrees with $subtree_buffers buffers"

# Delay the sinks on each leaf net whose latest one still arrives more than
# the band ahead of the target. The target stays fixed, so that a sink that a
# buffer takes past it cannot pull the others after it.
set inserted {}
set settled {}
for {set round 0} {$round < 4} {incr round} {
  set arrivals {}
  set functional {}
  set sinks {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      set pins [list [$inst findITerm CLK]]
    } elseif {[[$inst getMaster] isBlock]} {
      set pins [list [$inst findITerm A_CLK] [$inst findITerm B_CLK]]
    } else {
      continue
    }
    foreach iterm $pins {
      if {[clock_domain $iterm] eq "core"} {
        set net [$iterm getNet]
        set time [late_arrival $iterm]
        dict lappend sinks $net $iterm
        if {![dict exists $arrivals $net] || [dict get $arrivals $net] < $time} {
          dict set arrivals $net $time
        }
        if {![dict exists $spare_sinks $inst]} {
          lappend functional $time
        }
      }
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  puts [format "Core clock arrivals %.3f to %.3f ns at the slow corner, %.3f ns at the latest functional sink" \
    $earliest $latest [tcl::mathfunc::max {*}$functional]]
  set delayed 0
  begin_edits
  dict for {net time} $arrivals {
    if {$time >= $target - $::env(CLOCK_BALANCE_BAND) || [dict exists $settled $net]} {
      continue
    }
    set loads {}
    set x 0
    set y 0
    foreach iterm [dict get $sinks $net] {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set location [list [expr {$x / double($dbu) / [llength $loads]}] [expr {$y / double($dbu) / [llength $loads]}]]
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) -load_pins $loads -location $location -buffer_name clock_balance]
    lappend inserted [$block findInst [get_full_name $buffer]]
    dict set settled $net 1
    incr delayed
  }
  puts "Delayed the sinks of $delayed leaf nets"
  route_and_time
  if {!$delayed} {
    break
  }

  # Take out a buffer that put its sinks past the target, such as one in front of
  # an SRAM clock pin, whose load makes it slower than the band
  set removed 0
  set reverts {}
  foreach buffer $inserted {
    set output [[$buffer findITerm X] getNet]
    set late 0.0
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        set late [expr {max($late, [late_arrival $iterm])}]
      }
    }
    if {$late > $target + $::env(CLOCK_BALANCE_OVERSHOOT)} {
      lappend reverts $buffer
    }
  }
  if {[llength $reverts]} {
    begin_edits
    foreach buffer $reverts {
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    puts "Took out [llength $reverts] buffers that overshot"
    route_and_time
  }
  set inserted {}
}

# Size up a balance buffer whose edge at a sink passes the sharpening limit. A
# second round's buffer can sit behind a first round's in front of sinks far
# apart, where a buf_4 drove 192 fF with 225 ps at the typical corner.
set resized 0
foreach inst [$block getInsts] {
  if {![string match clock_balance* [$inst getName]]} {
    continue
  }
  set slew 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  if {$slew > $::env(CLOCK_SHARPEN_SLEW)} {
    if {!$resized} {
      begin_edits
    }
    $inst swapMaster [[ord::get_db] findMaster $::env(CLOCK_BALANCE_STRONG_CELL)]
    incr resized
  }
}
puts "Sized up $resized balance buffers with slow edges at their sinks"
if {$resized} {
  route_and_time
}

# Read the constraints again now that the tree is final, so that the port
# budgets count from the mean clock arrival
set ::clock_tree_built 1
source $::env(CHANNEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Ask more hold margin of the SRAM inputs than of the flops. Their hold of up to
# 1 ns at the slow corner lost most in routing, and sign-off reads the fast corner
# with 12% less capacitance. The written constraints carry it to later stages.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clock_pins [get_pins "[$inst getName]/A_CLK"] [get_pins "[$inst getName]/B_CLK"]
  }
}
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN)}] $sram_clock_pins

# Delay every lane bit alike when the sampler's hold window needs it, ahead of
# the general repair, so that the lane's data delays stay matched
set lane_slack [tcl::mathfunc::min {*}[lmap entry $capture {get_property [get_pins "[[lindex $entry 2] getName]/D"] slack_min}]]
puts [format "Lane hold slack %.3f ns" $lane_slack]
if {$lane_slack < $::env(LANE_HOLD_MARGIN)} {
  begin_edits
  foreach entry $capture {
    set flop [lindex $entry 2]
    lassign [$flop getLocation] x y
    insert_buffer -buffer_cell $::env(LANE_DELAY_CELL) -load_pins [get_pins "[$flop getName]/D"] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 3.78}]] -buffer_name lane_delay
  }
  route_and_time
  puts [format "Added %s to every lane bit, lane hold slack now %.3f ns" $::env(LANE_DELAY_CELL) \
    [tcl::mathfunc::min {*}[lmap entry $capture {get_property [get_pins "[[lindex $entry 2] getName]/D"] slack_min}]]]
}

# Delay the scan input of each spare flop whose hold slack is short, then keep
# the flops, now stitched and on their trees, out of every repair that follows.
# Hold repair cannot put a buffer in front of a dont_touch pin and stops instead
# (RSZ-3009 on the scan link into a spare flop), so the margin must be there
# before this repair and the one after global routing.
set spare_flops [lmap cells [dict values [spare_groups $block]] {dict get $cells u_flop}]
lappend spare_flops {*}[lmap name {u_flop0 u_flop1} {dict get [spare_pair $block] $name}]
set short {}
foreach flop $spare_flops {
  if {[get_property [get_pins "[$flop getName]/SCD"] slack_min] < $::env(SPARE_SCAN_HOLD_MARGIN)} {
    lappend short $flop
  }
}
if {[llength $short]} {
  begin_edits
  foreach flop $short {
    lassign [$flop getLocation] x y
    insert_buffer -buffer_cell $::env(SPARE_DELAY_CELL) -load_pins [get_pins "[$flop getName]/SCD"] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 3.78}]] -buffer_name spare_scan_delay
  }
  route_and_time
}
set spare_slack [tcl::mathfunc::min {*}[lmap flop $spare_flops {get_property [get_pins "[$flop getName]/SCD"] slack_min}]]
foreach flop $spare_flops {
  $flop setDoNotTouch 1
}
puts [format "Delayed the scan input of %d spare flops, spare scan hold slack %.3f ns, kept %d spare flops" \
  [llength $short] $spare_slack [llength $spare_flops]]

# Repair setup and hold at both corners on the routed estimate, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the repaired slack, which the stage's own report does not show
set report [open $::env(REPORTS_DIR)/4_repaired.rpt w]
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  puts $report [format "%-5s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $name \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/4_repaired.rpt]
