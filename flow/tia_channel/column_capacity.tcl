# Routing capacity for the side columns

# Reserve less of Metal2 and Metal4 than the floorplan's settings, which the
# placer read. The global router blocks every layer over a macro, so each net
# between the histogram channel or the north pins and the main region passes a
# side column beside the SRAM strips, and at 0.65 and 0.15 about forty of them
# found no track there (GRT-0116, 910 overflows, all beside or over the strips).
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal4 $::env(ROUTE_METAL4_ADJUSTMENT)
puts "Global routing reserves $::env(ROUTE_METAL2_ADJUSTMENT) of Metal2 and $::env(ROUTE_METAL4_ADJUSTMENT) of Metal4"

# Let the repairs' incremental routes run over a full gcell in the side columns
# rather than stop (GRT-0232). The detailed router clears such single overflows,
# and the stage's final congestion report lists any that remain.
grt::set_allow_congestion 1

# Release the spare flops for this stage's repairs, which may buffer the scan
# enable or reset nets and stop (RSZ-3006) on a net that a dont_touch pin loads.
# The repair after global routing keeps them again.
source [file join [file dirname [info script]] spares.tcl]
set spare_block [ord::get_db_block]
set spare_flops [lmap cells [dict values [spare_groups $spare_block]] {dict get $cells u_flop}]
lappend spare_flops {*}[lmap name {u_flop0 u_flop1} {dict get [spare_pair $spare_block] $name}]
foreach flop $spare_flops {
  $flop setDoNotTouch 0
}
puts "Released [llength $spare_flops] spare flops for global routing's repairs"
