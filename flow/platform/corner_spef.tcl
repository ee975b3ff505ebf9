# Parasitics scaled per corner

# Capacitance scales of sign-off's extraction, by corner
set corner_capacitance_scales {slow 1.12 typ 1.0 fast 0.88}

# Read a nominal SPEF at a corner through a copy whose *C_UNIT carries the
# corner's scale. OpenSTA multiplies every capacitance by C_UNIT, and resistance
# stays unscaled, as in sign-off.
proc read_corner_spef {spef corner directory args} {
  global corner_capacitance_scales
  if {![dict exists $corner_capacitance_scales $corner]} {
    error "read_corner_spef: no capacitance scale for corner $corner"
  }
  set scale [dict get $corner_capacitance_scales $corner]
  file mkdir $directory
  set copy [file join $directory [file rootname [file tail $spef]]_$corner.spef]

  # Write the copy unless one exists of this very file at this scale
  set origin [list [file normalize $spef] [file size $spef] [file mtime $spef] $scale]
  set stamp $copy.origin
  set current ""
  if {[file exists $copy] && [file exists $stamp]} {
    set input [open $stamp]
    set current [string trim [read $input]]
    close $input
  }
  if {$current ne $origin} {
    puts "Scaling the capacitance of $spef by $scale for the $corner corner into $copy"
    set source [open $spef]
    set partial $copy.[pid]
    set target [open $partial w]
    set unit ""
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        break
      }
      puts $target $line
    }
    if {$unit eq ""} {
      close $source
      close $target
      file delete $partial
      error "read_corner_spef: no *C_UNIT line in $spef"
    }
    # Refuse a file that is scaled already
    if {$value != 1} {
      close $source
      close $target
      file delete $partial
      error "read_corner_spef: $spef has *C_UNIT $value $unit, not a nominal extraction"
    }
    puts $target "*C_UNIT $scale $unit"
    fcopy $source $target
    close $source
    close $target
    file rename -force $partial $copy
    set output [open $stamp.[pid] w]
    puts $output $origin
    close $output
    file rename -force $stamp.[pid] $stamp
  }
  read_spef {*}$args $copy
}
