# Core clock balance and timing repair

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] clock_cells.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]

set geometry [tile_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [dict get $geometry row_height]

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Return the late arrival of a rising edge at a pin, in ns
proc late_arrival {iterm} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[pin_of $iterm] vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "No clock arrives at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Read the latency range of the partition's registers from its slow timing view
proc partition_latency {file_name} {
  set input [open $file_name r]
  set text [read $input]
  close $input
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    error "$file_name has no core_clk pin"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set pin_text [string range $text $start $end]
  set range {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $pin_text -> value]} {
      error "$file_name gives no ${kind}_clock_tree_path for core_clk"
    }
    lappend range $value
  }
  return $range
}

# Return the top's core clock sinks: scan flops and lockup latches on core_clk and the SRAM clock pins
proc core_sinks {} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst] || [is_lockup $inst]} {
      set iterm [expr {[is_lockup $inst] ? [$inst findITerm GATE_N] : [$inst findITerm CLK]}]
      if {[clock_domain $iterm] eq "core"} {
        lappend sinks $iterm
      }
    } elseif {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
      lappend sinks [$inst findITerm A_CLK] [$inst findITerm B_CLK]
    }
  }
  return $sinks
}

# Estimate the wires again and bring arrivals up to date
proc refresh {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc arrival_range {sinks} {
  set times [lmap iterm $sinks {late_arrival $iterm}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set top_root [$block findInst core_clock_top_root]
set top_net [[$top_root findITerm X] getNet]

# Return the cfg test mux input to the top's tap, so that in shift the cfg_clk
# tree starts where the top's core tree does
[[$block findInst $::scan_clock_mux] findITerm A1] connect $top_net

# Tell whether a pin's clock comes from the core_clk pin through buffers alone,
# with no clock gate or mux on the way
proc ungated {iterm} {
  for {set depth 0} {$depth < 128} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "core_clk"}]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return 0
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return 0
}

# Hang each SRAM's clock pins on a buffer beside the nearest ungated leaf of
# the register tree, fed from that leaf's own input
set leaves {}
foreach inst [$block getInsts] {
  if {![is_buffer $inst] || [string match core_clock_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || ![ungated [$inst findITerm A]]} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_scan_flop [$iterm getInst]]} {
      lappend leaves $inst
      break
    }
  }
}
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set pins [list [$inst findITerm A_CLK] [$inst findITerm B_CLK]]
  set x 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set x [expr {$x / 2}]
  set y [[$inst getBBox] yMin]
  set nearest ""
  foreach leaf $leaves {
    lassign [center_of $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "No register tree leaf for [$inst getName]"
  }
  set buffer [clock_cell $::env(TILE_SRAM_CLOCK_CELL) core_clock_sram$sram_count [[$nearest findITerm A] getNet] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu) - $::env(TILE_SRAM_HALO) - $row_height}]]
  foreach iterm $pins {
    $iterm connect [[$buffer findITerm X] getNet]
  }
  puts [format "Hung %s clock pins on %s beside %s, %.1f um away" [$inst getName] [$buffer getName] [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
  incr sram_count
}

# Hang the core clock sinks of the south strip, the spare flops beside the lane
# groups, on lines of their own from the top's tap. Reached from the tree
# builder's leaves, their drops of 1.3 mm across the partitions loaded whole
# subtrees of the north strip, which then arrived 0.6 ns late. Each line runs
# in a row of its own above the trunk, and its last cell drives the drop.
lassign [dict get $geometry south_strip] south_llx south_lly south_urx south_ury
lassign [dict get $geometry north_strip] north_llx north_lly north_urx north_ury
set south_sinks {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [clock_domain [$inst findITerm CLK]] eq "core"
      && [[$inst getBBox] yMax] <= round($south_ury * $dbu)} {
    lassign [center_of $inst] x y
    lappend south_sinks [list $x $inst]
  }
}
set root_x [expr {[lindex [center_of $top_root] 0] / double($dbu)}]
set line 0
foreach entry [lsort -integer -index 0 $south_sinks] {
  lassign $entry x inst
  set x [expr {$x / double($dbu)}]
  set line_y [expr {$north_lly + ($::env(TILE_TRUNK_ROW) + 3 + $line) * $row_height}]
  set net [clock_line $top_net $root_x $x $line_y $::env(TILE_TRUNK_STEP) $::env(TILE_TRUNK_CELL) core_clock_south$line]
  set drop [clock_cell $::env(TILE_TRUNK_CELL) core_clock_south${line}_drop $net $x [expr {$north_lly + $row_height}]]
  set old_net [[$inst findITerm CLK] getNet]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect [[$drop findITerm X] getNet]

  # Take out tree buffers left without loads
  while {$old_net ne "NULL" && ![llength [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]} {
    set driver [net_driver $old_net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old_net
    set old_net $upstream
  }
  incr line
}
puts [format "Hung %d south strip sinks on lines of their own from %s" $line [$top_root getName]]

# Time the trees with placement parasitics
set_propagated_clock [all_clocks]
refresh

# Return the top's clock sinks, whatever their domain: flops, lockup latches,
# clock gates and SRAM clock pins
proc top_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst] || $master eq "sg13g2_slgcp_1"} {
      set iterms [list [$inst findITerm CLK]]
    } elseif {[is_lockup $inst]} {
      set iterms [list [$inst findITerm GATE_N]]
    } elseif {$master eq $::env(SRAM_MASTER)} {
      set iterms [list [$inst findITerm A_CLK] [$inst findITerm B_CLK]]
    } else {
      continue
    }
    foreach iterm $iterms {
      if {[clock_domain $iterm] ne ""} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Split clock nets that drive more than the Liberty fanout limit, which the
# tree builder leaves where a small gated tree gets a single level, into groups
# by location
set splits 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match core_clock_* [$inst getName]]} {
    continue
  } elseif {[regexp {^sg13g2_buf_} $master]} {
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
      lassign [center_of [$iterm getInst]] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $::env(TILE_CLOCK_MAX_FANOUT)} {
    continue
  }
  set groups [expr {int(ceil([llength $loads] / double($::env(TILE_CLOCK_MAX_FANOUT))))}]
  set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 0}]] / double($dbu) / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / double($dbu) / [llength $members]}]
    insert_buffer -buffer_cell $::env(TILE_CLOCK_SHARPEN_CELL) -load_pins [lmap entry $members {pin_of [lindex $entry 2]}] \
      -location [list $x $y] -buffer_name clock_split
  }
  incr splits
}
puts "Split $splits clock nets over the fanout limit"
refresh

# Sharpen slow clock edges. Sinks whose slew at the slow corner passes the
# limit get a buffer beside them, one for each group of nearby sinks on a net.
proc sharpen {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {round($::env(TILE_CLOCK_SHARPEN_REACH) * $dbu)}]
  set groups {}
  foreach iterm [top_clock_pins] {
    if {[get_property [pin_of $iterm] slew_max] > $::env(TILE_CLOCK_SHARPEN_SLEW)} {
      lassign [center_of [$iterm getInst]] x y
      dict lappend groups [$iterm getNet] [list $x $y $iterm]
    }
  }
  set sharpened 0
  dict for {net members} $groups {
    while {[llength $members]} {
      lassign [lindex $members 0] x0 y0
      set group {}
      set rest {}
      foreach member $members {
        lassign $member x y
        if {[llength $group] < $::env(TILE_CLOCK_MAX_FANOUT) && abs($x - $x0) + abs($y - $y0) <= $reach} {
          lappend group $member
        } else {
          lappend rest $member
        }
      }
      set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / double($dbu) / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / double($dbu) / [llength $group]}]
      insert_buffer -buffer_cell $::env(TILE_CLOCK_SHARPEN_CELL) -load_pins [lmap member $group {pin_of [lindex $member 2]}] \
        -location [list $x $y] -buffer_name clock_sharpen
      incr sharpened
      set members $rest
    }
  }
  puts "Added $sharpened buffers beside sinks with slow clock edges"
  refresh
  return $sharpened
}
sharpen

# Balance a group of sinks. Each leaf net whose latest sink arrives more than
# the band ahead of the group's latest gets a buffer in front of those sinks.
proc balance {sinks label} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set round 0} {$round < $::env(TILE_CLOCK_BALANCE_ROUNDS)} {incr round} {
    set arrivals {}
    set members {}
    foreach iterm $sinks {
      set net [$iterm getNet]
      set time [late_arrival $iterm]
      if {![dict exists $arrivals $net] || [dict get $arrivals $net] < $time} {
        dict set arrivals $net $time
      }
      dict lappend members $net $iterm
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    puts [format "%s sinks arrive %.3f to %.3f ns at the slow corner" $label $earliest $latest]
    set delayed 0
    dict for {net time} $arrivals {
      if {$time >= $latest - $::env(TILE_CLOCK_BAND)} {
        continue
      }
      set loads {}
      set x 0
      set y 0
      foreach iterm [dict get $members $net] {
        lappend loads [pin_of $iterm]
        lassign [center_of [$iterm getInst]] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      set location [list [expr {$x / double($dbu) / [llength $loads]}] [expr {$y / double($dbu) / [llength $loads]}]]
      insert_buffer -buffer_cell $::env(TILE_CLOCK_BALANCE_CELL) -load_pins $loads -location $location -buffer_name core_clock_balance
      incr delayed
    }
    puts "Delayed $delayed leaf nets"
    if {!$delayed} {
      break
    }
    refresh
  }
}

# Balance the top's core tree, and the cfg_clk tree on its own
set sinks [core_sinks]
balance $sinks "Top core"
set cfg_sinks {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] || [is_lockup $inst]} {
    set iterm [expr {[is_lockup $inst] ? [$inst findITerm GATE_N] : [$inst findITerm CLK]}]
    if {[clock_domain $iterm] eq "cfg"} {
      lappend cfg_sinks $iterm
    }
  }
}
balance $cfg_sinks "cfg_clk"

# Take out each balance buffer that drives sharpening buffers alone, within
# the fanout limit of the net in front of it, and feed those from that net, so
# that the sharpening buffer stands in for the balance buffer's delay
proc merge_sharpened {} {
  set block [ord::get_db_block]
  set merged 0
  foreach inst [lmap inst [$block getInsts] {expr {[string match core_clock_balance* [$inst getName]] ? $inst : [continue]}}] {
    set output [[$inst findITerm X] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads] || [lsearch -not -glob [lmap iterm $loads {[$iterm getInst] getName}] clock_sharpen*] >= 0} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set input_loads [llength [lmap iterm [$input getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$input_loads - 1 + [llength $loads] > $::env(TILE_CLOCK_MAX_FANOUT)} {
      continue
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr merged
  }
  puts "Merged $merged balance buffers into the sharpening buffers behind them"
  refresh
}

# Sharpen again behind the balance buffers before the tap is delayed, since
# each sharpening buffer makes its sinks about 0.2 ns later. Added after the
# delay, as in T14, they took a spare flop and the register port's answer past
# the partitions' latest registers. Where one stands behind a balance buffer it
# takes that buffer's place, which saved about 700 balance buffers at CTS.
for {set pass 0} {$pass < 3 && [sharpen]} {incr pass} {
  merge_sharpened
  balance $sinks "Top core"
}

# Delay the top's tap until its sinks sit in the middle of the partitions'
# register latency, as seen from the partition pins
set latency [partition_latency $::env(CHANNEL_VIEWS)/tia_channel_slow.lib]
set partition_pins [lmap index {0 1 2 3} {[$block findInst u_channel$index] findITerm core_clk}]
set partition_arrivals [lmap iterm $partition_pins {late_arrival $iterm}]
set pin_mean [expr {[tcl::mathop::+ {*}$partition_arrivals] / 4.0}]
set target [expr {$pin_mean + ([lindex $latency 0] + [lindex $latency 1]) / 2.0 + $::env(TILE_CLOCK_TARGET_OFFSET)}]

# Keep the top's latest sink at or before the partitions' latest register,
# which bounds the target's offset. Past it, the top's own sinks set the
# tile's skew, as a spare flop and the register port did in T14 (0.2 ns after
# the partitions).
set ceiling [expr {[tcl::mathfunc::max {*}$partition_arrivals] + [lindex $latency 1]}]
puts [format "Partition pins arrive at %s ns, registers inside %.3f to %.3f ns later, top target %.3f ns, latest %.3f ns" \
  [join [lmap time $partition_arrivals {format %.3f $time}] ", "] {*}$latency $target $ceiling]

# Delay with buffers alone, not delay cells, so that the top's sinks follow the
# partitions' buffer trees from the slow corner to the fast one
set expected [dict create {*}$::env(TILE_CLOCK_DELAY_CELLS)]
lassign [center_of $top_root] root_x root_y
set added 0
for {set count 0} {$count < 60} {incr count} {
  lassign [arrival_range $sinks] earliest latest
  set middle [expr {($earliest + $latest) / 2.0}]
  set deficit [expr {min($target - $middle, $ceiling - $latest)}]
  set cell ""
  dict for {master delay} $expected {
    if {$delay <= $deficit + $::env(TILE_CLOCK_TOLERANCE)} {
      set cell $master
      break
    }
  }
  if {$cell eq ""} {
    break
  }
  set location [list [expr {$root_x / double($dbu) + 4.0 * ($added % 8)}] [expr {$root_y / double($dbu) - $row_height * (1 + $added / 8)}]]
  insert_buffer -buffer_cell $cell -load_pins [get_pins core_clock_top_root/A] -location $location -buffer_name core_clock_top_delay
  refresh
  lassign [arrival_range $sinks] earliest latest
  dict set expected $cell [expr {($earliest + $latest) / 2.0 - $middle}]
  incr added
}
lassign [arrival_range $sinks] earliest latest
puts [format "Added %d delay cells before the top's tap: top sinks %.3f to %.3f ns, target %.3f ns, latest %.3f ns" $added $earliest $latest $target $ceiling]

# Keep the hand-built clock cells as they are
foreach inst [$block getInsts] {
  if {[string match core_clock_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Record the tree at the slow corner
set report [open $::env(REPORTS_DIR)/4_clock_tree.rpt w]
puts $report "Core clock tree of tia_tile at the slow corner, placement parasitics"
foreach index {0 1 2 3} time $partition_arrivals {
  puts $report [format "  u_channel%d/core_clk       %7.3f ns" $index $time]
}
puts $report [format "  partition registers       %7.3f to %.3f ns after their pin (timing view)" {*}$latency]
puts $report [format "  partition registers       %7.3f to %.3f ns" \
  [expr {[tcl::mathfunc::min {*}$partition_arrivals] + [lindex $latency 0]}] \
  [expr {[tcl::mathfunc::max {*}$partition_arrivals] + [lindex $latency 1]}]]
puts $report [format "  top registers and SRAMs   %7.3f to %.3f ns (%d sinks)" $earliest $latest [llength $sinks]]
puts $report [format "  top delay cells           %7d" $added]
close $report
puts [exec cat $::env(REPORTS_DIR)/4_clock_tree.rpt]

# Read the constraints of one mode afresh, with the tree built, so that the
# port budgets count from the mean clock arrival. The sign-off helper keeps the
# ports that had a reference pin, to refuse replacing them, but clearing the
# timer removed those delays, so its record is cleared too.
proc read_constraints {mode} {
  sta::clear_sta
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  if {$mode eq "flow"} {
    unset -nocomplain ::SIGNOFF_MODE
  } else {
    set ::SIGNOFF_MODE $mode
  }
  set ::clock_tree_built 1
  source $::env(TILE_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

proc report_slack {file_name} {
  set report [open $file_name w]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts $report [format "%-5s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  close $report
  puts [exec cat $file_name]
}

# Release the port buffers of every port but the clocks, since hold repair
# fails on a net that a dont-touch cell loads. The flow removes no buffers
# after placement. The loop also meets every buffer on the supply nets, so the
# spare buffers are passed over.
set clock_ports {core_clk cfg_clk fwd_clk0 fwd_clk1 fwd_clk2 fwd_clk3}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] && ![llength [spare_group_member $inst]]} {
      $inst setDoNotTouch 0
    }
  }
}

# Give every SRAM input that shares its net a driver of its own, so that the
# SRAM's long hold delay lands on that branch alone and not on logic that the
# other loads need in time
set isolated 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads [llength [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [continue] : 1}}]]
    if {$loads < 2} {
      continue
    }
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu) - $::env(TILE_SRAM_HALO) - 2 * $row_height}]]
    insert_buffer -buffer_cell $::env(TILE_SRAM_INPUT_CELL) -load_pins [pin_of $iterm] -location $location -buffer_name sram_input
    incr isolated
  }
}
puts "Gave $isolated shared SRAM inputs a driver of their own"

# Delay each SRAM input that misses hold at its own pin, ahead of the general
# repair. That repair puts its delay on the first driver of the path whose
# best load has setup slack to spare, and in T8 it laid the SRAMs' hold of up
# to 1 ns on the skew histograms' shared increment logic (two delay cells,
# 1.43 ns, on the worst setup path, 0.26 ns short at sign-off).
read_constraints flow
estimate_parasitics -placement

proc pin_slack {pin side} {
  set ends [find_timing_paths -to $pin -path_delay $side]
  if {![llength $ends]} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set sram_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      lappend sram_inputs $iterm
    }
  }
}

set delayed 0
for {set round 0} {$round < $::env(TILE_SRAM_HOLD_ROUNDS)} {incr round} {
  set short {}
  foreach iterm $sram_inputs {
    set pin [pin_of $iterm]
    if {[pin_slack $pin min] < $::env(HOLD_SLACK_MARGIN) && [pin_slack $pin max] > $::env(TILE_SRAM_HOLD_SETUP_FLOOR)} {
      lappend short $iterm
    }
  }
  puts "SRAM hold round $round: [llength $short] of [llength $sram_inputs] inputs short of hold"
  if {![llength $short]} {
    break
  }
  foreach iterm $short {
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu) - $::env(TILE_SRAM_HALO) - 2 * $row_height}]]
    insert_buffer -buffer_cell $::env(TILE_SRAM_HOLD_CELL) -load_pins [pin_of $iterm] -location $location -buffer_name sram_hold
    incr delayed
  }
  estimate_parasitics -placement
}
puts "Delayed SRAM inputs with $delayed cells of $::env(TILE_SRAM_HOLD_CELL)"

# Delay each spare flop input, and each load of a net between the north and
# south strips, that is short of hold in either mode, then keep the spare
# flops. Hold repair stops (RSZ-3009) at an input of a dont_touch cell that it
# would delay, and the nets between the strips are kept from the repair after
# global routing. The floor leaves room for the routed wires.
set spare_flops [lmap inst [$block getInsts] {expr {[is_spare_flop $inst] ? $inst : [continue]}}]
set checked {}
foreach inst $spare_flops {
  foreach pin {SCD SCE RESET_B} {
    lappend checked [$inst findITerm $pin]
  }
}
foreach net [strip_crossing_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] && ![is_spare_flop [$iterm getInst]]} {
      lappend checked $iterm
    }
  }
}
set floor [expr {$::env(HOLD_SLACK_MARGIN) + $::env(TILE_SPARE_HOLD_HEADROOM)}]
set short {}
foreach mode {flow shift} {
  read_constraints $mode
  foreach iterm $checked {
    if {[pin_slack [pin_of $iterm] min] < $floor} {
      dict set short $iterm 1
    }
  }
}
foreach iterm [dict keys $short] {
  lassign [center_of [$iterm getInst]] x y
  insert_buffer -buffer_cell $::env(TILE_SPARE_HOLD_CELL) -load_pins [pin_of $iterm] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 2 * $row_height}]] -buffer_name spare_hold
}
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}
puts "Delayed [dict size $short] of [llength $checked] spare flop and crossing net inputs short of hold, and kept [llength $spare_flops] spare flops"

# Repair setup and hold at both corners in the flow's functional mode
read_constraints flow
repair_timing_helper

# Repair hold in shift as well, where core_clk drives the cfg_clk tree through
# the test mux and the crossings between the two are ordinary paths, which
# the flow's own mode never times
read_constraints shift
report_slack $::env(REPORTS_DIR)/4_shift_before.rpt
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
report_slack $::env(REPORTS_DIR)/4_shift.rpt

# Legalize, and leave the flow's constraints for the later stages
read_constraints flow
detailed_placement
check_placement -verbose
source [file join [file dirname [info script]] connect_supplies.tcl]
estimate_parasitics -placement
report_slack $::env(REPORTS_DIR)/4_repaired.rpt
