# Partition-edge diodes after the repair

# Place the diodes once the repair after global routing has added its hold
# cells. Placed before it (T6), the hold cells that the repair put on the
# partitions' csr_rdata outputs came between the outputs and their diodes.
global_route -start_incremental
source [file join [file dirname [info script]] antennas.tcl]
global_route -end_incremental -allow_congestion
