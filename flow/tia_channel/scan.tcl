# Scan chain queries

set ::scan_chain_count 4
set ::scan_lockup_master sg13g2_dllrq_1

# Tell buffers and delay cells, which a chain or clock may pass through, from logic
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate4sd[0-9])_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]]
}

proc is_lockup {inst} {
  return [expr {[[$inst getMaster] getName] eq $::scan_lockup_master}]
}

# Name the first stage of a synchronizer
proc is_first_stage {inst} {
  return [regexp {_sync/stage1\$} [$inst getName]]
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

# Name a spare flop, which stays dont_touch from the stitch on and so must not
# drive the long wire to a scan_out buffer
proc is_spare {inst} {
  return [regexp {^(g_spare|u_fwd_spare/)} [$inst getName]]
}

# Tell a flop that can end a chain: it has a reset and is neither a
# synchronizer's first stage nor a spare
proc can_end_chain {inst} {
  return [expr {[has_reset $inst] && ![is_first_stage $inst] && ![is_spare $inst]}]
}

# Return the index of the last flop that can end the chain within its final
# clock domain, or -1
proc chain_end_index {chain} {
  set domain [clock_domain [[lindex $chain end] findITerm CLK]]
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $chain $i]
    if {[clock_domain [$inst findITerm CLK]] ne $domain} {
      break
    }
    if {[can_end_chain $inst]} {
      return $i
    }
  }
  return -1
}

# Move the last flop with a reset in the chain's final clock domain to its
# end, so that scan_out is known once reset has been applied
proc end_on_reset_flop {chain} {
  set i [chain_end_index $chain]
  if {$i < 0} {
    error "No flop with a reset near the end of the chain from [[lindex $chain 0] getName]"
  }
  set inst [lindex $chain $i]
  return [linsert [lreplace $chain $i $i] end $inst]
}

# Return fwd or core for a clock pin, following its net up through buffers,
# inverters and clock gates to the forwarded-clock mux or the core_clk port
proc clock_domain {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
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
    if {[string match u_fwd_clock_mux/* [$inst getName]]} {
      return fwd
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Return the scan element's clock pin
proc scan_clock_pin {inst} {
  if {[is_lockup $inst]} {
    return [$inst findITerm GATE_N]
  }
  return [$inst findITerm CLK]
}

# List the chain ends that a net reaches through buffers: scan data pins,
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

# Follow chain index from scan_in to scan_out, and return its elements in shift
# order, or an error message that starts with "error:"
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
