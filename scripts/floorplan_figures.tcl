# Outline and utilization figures

foreach name {FIGURES_DB FIGURES_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "floorplan_figures.tcl: $name is not set"
  }
}
puts "Measuring the outline of $::env(FIGURES_DB)"
read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]

# Sum cells, leaving out fill, and macros
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER" && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# Size the 2:3 core that these cells and macros would fill to 52%
set core_area_52 [expr {($cell_area + $macro_area) / 0.52}]
set width_52 [expr {sqrt($core_area_52 / 1.5)}]

file mkdir $::env(FIGURES_DIR)
set file_name $::env(FIGURES_DIR)/floorplan.rpt
set output [open $file_name w]
puts $output "# Source [file tail $::env(FIGURES_DB)]; utilization counts cells and SRAMs over the core, fill aside"
puts $output [format "die_width_um             %.2f" [expr {[$die dx] / $dbu}]]
puts $output [format "die_height_um            %.2f" [expr {[$die dy] / $dbu}]]
puts $output [format "core_width_um            %.2f" $core_width]
puts $output [format "core_height_um           %.2f" $core_height]
puts $output [format "core_aspect              %.4f" [expr {$core_height / $core_width}]]
puts $output [format "placed_cells             %d" $cells]
puts $output [format "cell_area_um2            %.0f" $cell_area]
puts $output [format "macro_area_um2           %.0f" $macro_area]
puts $output [format "utilization_pct          %.2f" $utilization]
puts $output [format "core_width_at_52_um      %.2f" $width_52]
puts $output [format "core_height_at_52_um     %.2f" [expr {1.5 * $width_52}]]
close $output
puts [exec cat $file_name]
