# Clock skew with common path pessimism removed

namespace eval clock_skew {
  variable parent {}
  variable arrivals {}
  variable problems {}
}

# Return {early late} of a clock's rising edge at a pin with derates, and the
# pins of the path that gives each, from the pin back to the clock source.
# An empty list means that the clock does not reach the pin.
proc clock_skew::edge {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] || $name ne $clock} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {![dict exists $found $side]
          || ($side eq "min" && $time < [lindex [dict get $found $side] 0])
          || ($side eq "max" && $time > [lindex [dict get $found $side] 0])} {
        dict set found $side [list $time $path]
      }
    }
    $paths finish
  }
  if {![dict exists $found min] || ![dict exists $found max]} {
    return {}
  }
  lassign [dict get $found min] early early_path
  lassign [dict get $found max] late late_path
  return [list $early $late [$early_path pins] [$late_path pins]]
}

# Record the clock path of a sink and return its {early late} arrival. Each
# pin on a clock path must have one pin before it, whichever side and sink it
# is reached from. A clock that reconverges (a mux passing the clock on both
# inputs) breaks that, and the figure is then refused, not guessed.
proc clock_skew::record {pin clock} {
  variable parent
  variable arrivals
  variable problems
  set found [edge $pin $clock]
  if {![llength $found]} {
    return {}
  }
  lassign $found early late early_pins late_pins
  dict set arrivals $pin [list $early $late]
  foreach pins [list $early_pins $late_pins] {
    set pins [lreverse $pins]
    set above ""
    foreach node $pins {
      if {![dict exists $parent $node]} {
        dict set parent $node $above
      } elseif {[dict get $parent $node] ne $above} {
        lappend problems "[get_full_name $node] is reached from both [get_full_name [dict get $parent $node]] and [get_full_name $above]"
        return {}
      }
      set above $node
    }
  }
  return [list $early $late]
}

# Return the early/late difference of the clock at a pin on a recorded path,
# the pessimism that two sinks sharing the path up to that pin do not see
proc clock_skew::credit {node clock} {
  variable arrivals
  if {![dict exists $arrivals $node]} {
    set found [edge $node $clock]
    if {![llength $found]} {
      error "No $clock arrival at the common pin [get_full_name $node]"
    }
    dict set arrivals $node [lrange $found 0 1]
  }
  lassign [dict get $arrivals $node] early late
  return [expr {$late - $early}]
}

# Return the last pin that the clock paths of two recorded sinks share, or
# an empty string when they share none
proc clock_skew::common {first second} {
  variable parent
  set above {}
  for {set node $first} {$node ne ""} {set node [dict get $parent $node]} {
    dict set above $node 1
  }
  for {set node $second} {$node ne ""} {set node [dict get $parent $node]} {
    if {[dict exists $above $node]} {
      return $node
    }
  }
  return ""
}

# Return the skew of a pair of recorded sinks: the late arrival at the first
# less the early arrival at the second, less the early/late difference at
# their last common pin
proc clock_skew::pair {late_sink early_sink clock} {
  variable arrivals
  if {$late_sink eq $early_sink} {
    return 0.0
  }
  set node [common $late_sink $early_sink]
  set removed [expr {$node eq "" ? 0.0 : [credit $node $clock]}]
  return [expr {[lindex [dict get $arrivals $late_sink] 1] - [lindex [dict get $arrivals $early_sink] 0] - $removed}]
}

# Return the worst pair over a set of recorded sinks as a dict: skew, late
# sink, early sink, common pin, the credit removed there, and both arrivals.
# Each tree pin where the paths split pairs the latest late arrival below one
# branch with the earliest early arrival below another.
proc clock_skew::worst {sinks clock} {
  variable parent
  variable arrivals

  # Gather the tree above the sinks, with a root above every source
  set children {}
  foreach sink $sinks {
    set node $sink
    while {1} {
      set above [dict get $parent $node]
      set known [dict exists $children $above]
      dict lappend children $above $node
      if {$above eq "" || $known} {
        break
      }
      set node $above
    }
  }

  # Order the pins from the leaves up
  set order {}
  set stack [list ""]
  while {[llength $stack]} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lappend order $node
    if {[dict exists $children $node]} {
      lappend stack {*}[dict get $children $node]
    }
  }

  # Carry the latest late and earliest early arrival up, pairing branches
  set best [dict create skew 0.0 late_sink [lindex $sinks 0] early_sink [lindex $sinks 0] common "" credit 0.0]
  set below {}
  foreach sink $sinks {
    lassign [dict get $arrivals $sink] early late
    dict set below $sink [list $late $sink $early $sink]
  }
  foreach node [lreverse $order] {
    if {![dict exists $children $node]} {
      continue
    }
    set branches [lmap child [dict get $children $node] {dict get $below $child}]
    if {[dict exists $below $node]} {
      lappend branches [dict get $below $node]
    }
    if {[llength $branches] > 1} {
      set by_late [lsort -real -decreasing -index 0 $branches]
      set by_early [lsort -real -increasing -index 2 $branches]
      set removed [expr {$node eq "" ? 0.0 : [credit $node $clock]}]
      foreach {late_index early_index} {0 0 0 1 1 0} {
        set late_branch [lindex $by_late $late_index]
        set early_branch [lindex $by_early $early_index]
        if {$late_branch eq $early_branch} {
          continue
        }
        lassign $late_branch late late_sink
        lassign $early_branch - - early early_sink
        set skew [expr {$late - $early - $removed}]
        if {$skew > [dict get $best skew]} {
          set best [dict create skew $skew late_sink $late_sink early_sink $early_sink common $node credit $removed]
        }
      }
      set branch [list [lindex $by_late 0 0] [lindex $by_late 0 1] [lindex $by_early 0 2] [lindex $by_early 0 3]]
    } else {
      set branch [lindex $branches 0]
    }
    dict set below $node $branch
  }
  dict set best late [lindex [dict get $arrivals [dict get $best late_sink]] 1]
  dict set best early [lindex [dict get $arrivals [dict get $best early_sink]] 0]
  return $best
}

# Describe a worst pair in report lines
proc clock_skew::describe {label best} {
  set common [dict get $best common]
  set common_name [expr {$common eq "" ? "none" : [get_full_name $common]}]
  return [list \
    [format "%s worst pair: late %s %.3f, early %s %.3f" $label \
      [get_full_name [dict get $best late_sink]] [dict get $best late] \
      [get_full_name [dict get $best early_sink]] [dict get $best early]] \
    [format "%s common pin %s, credit %.3f, skew %.3f" $label $common_name [dict get $best credit] [dict get $best skew]]]
}

# Return the problems met while recording, each of which refuses the figures
proc clock_skew::problems {} {
  variable problems
  return $problems
}
