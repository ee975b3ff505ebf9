# Global placement follow-up

set finish_dir [file dirname [info script]]
if {[llength $::env(MAIN_REGION_MODULES)]} {
  source [file join $finish_dir main_region.tcl]
}
source [file join $finish_dir scan_stitch.tcl]
