# Top scan chain queries

set ::scan_chains {16 17 18 19}
set ::scan_lockup_master sg13g2_dllrq_1
set ::scan_clock_mux u_cfg_clock_mux/u_cell

proc is_scan_flop {inst} {
  return [regexp {^sg13g2_sdfrbpq?_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_lockup {inst} {
  return [expr {[[$inst getMaster] getName] eq $::scan_lockup_master}]
}

# Name the first stage of a reset or bit synchronizer
proc is_first_stage {inst} {
  return [regexp {(^|/)stage1\$} [$inst getName]]
}

# Tell buffers and delay cells, which a chain or clock may pass through, from logic
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate4sd[0-9])_[0-9]+$} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Tell a flop whose reset pin is driven by logic from one tied inactive
proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  if {[llength [$net getBTerms]]} {
    return 1
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0
  }
  return [expr {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# Tell a flop whose output also drives a kept cell, such as a port buffer. At
# a chain's end its net reaches the scan_out buffer at the north edge, and the
# placement's repair cannot buffer a net with a dont_touch load.
proc drives_kept_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getInst] isDoNotTouch]} {
        return 1
      }
    }
  }
  return 0
}

# Move the last flop with a reset in the chain's final clock domain to its
# end, so that scan_out is known once reset has been applied
proc end_on_reset_flop {chain} {
  set domain [clock_domain [[lindex $chain end] findITerm CLK]]
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $chain $i]
    if {[clock_domain [$inst findITerm CLK]] ne $domain} {
      break
    }
    if {[has_reset $inst] && ![is_first_stage $inst] && ![drives_kept_cell $inst]} {
      return [linsert [lreplace $chain $i $i] end $inst]
    }
  }
  error "No flop with a reset near the end of the chain from [[lindex $chain 0] getName]"
}

# Return core or cfg for a clock pin, following its net up through buffers,
# inverters and clock gates to the core_clk port or the cfg_clk test mux
proc clock_domain {iterm} {
  for {set depth 0} {$depth < 128} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[$bterm getName] eq "core_clk" ? "core" : ""}]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getName] eq $::scan_clock_mux} {
      return cfg
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_buffer $inst] || [regexp {^sg13g2_inv_} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# List the chain elements that a net reaches through buffers: scan data pins,
# lockup latch inputs and scan_out ports
proc scan_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_buffer $inst] && $pin eq "A"} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_successors $output]
      }
    } elseif {([is_scan_flop $inst] && $pin eq "SCD") || ([is_lockup $inst] && $pin eq "D")} {
      lappend found $inst
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# Follow a top chain from scan_in to scan_out, and return its elements in
# shift order, or a message that starts with "error:"
proc trace_chain {block index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return "error: no scan_in\[$index\]"
  }
  set elements {}
  set net [$bterm getNet]
  set limit [llength [$block getInsts]]
  while {[llength $elements] < $limit} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      set last [expr {[llength $elements] ? [[lindex $elements end] getName] : "scan_in\[$index\]"}]
      return "error: chain $index reaches [llength $next] scan inputs after $last"
    }
    set next [lindex $next 0]
    if {[string match *dbBTerm* $next]} {
      if {[$next getName] ne "scan_out\[$index\]"} {
        return "error: chain $index ends on [$next getName]"
      }
      return $elements
    }
    lappend elements $next
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      return "error: [$next getName] drives nothing"
    }
  }
  return "error: chain $index does not end"
}
