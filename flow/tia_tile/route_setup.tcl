# Global routing setup

# Reserve less of Metal3 than the platform script does. The hold buffers at the
# partition pins crowd the band above partition 2 by the SRAM gap, where two
# cells overflowed by one track at the stock reserve of half.
set_global_routing_layer_adjustment Metal3 0.4

# Protect the partition pins
source [file join [file dirname [info script]] antennas.tcl]
