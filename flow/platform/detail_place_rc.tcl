# Wire parasitics in detailed placement

# Send the platform's setRC.tcl to LAYER_PARASITICS_FILE once. ORFS's detailed
# placement sources setRC.tcl itself after loading the design, which would put
# the platform's figures back for its placement estimate and the hooks after it.
rename ::source ::layer_rc_source
proc ::source {args} {
  set platform_rc [file normalize [file join $::env(PLATFORM_DIR) setRC.tcl]]
  if {[llength $args] == 1 && [file normalize [lindex $args 0]] eq $platform_rc} {
    rename ::source {}
    rename ::layer_rc_source ::source
    puts "Sourcing $::env(LAYER_PARASITICS_FILE) in place of $platform_rc"
    return [uplevel 1 [list ::source $::env(LAYER_PARASITICS_FILE)]]
  }
  return [uplevel 1 [list ::layer_rc_source {*}$args]]
}
