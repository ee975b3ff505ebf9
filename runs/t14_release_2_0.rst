P16 and T14: release 2.0 build
==============================

P16 and T14 are the partition and the tile of the ``make signoff`` of commit 1e87a3a, in a fresh clone
with an empty build folder, an empty home folder and no folder beside the clone, at 8 flow threads
(``SIGNOFF_CORES=8``, ``CHANNEL_SIGNOFF_CORES=6``, ``TILE_SIGNOFF_CORES=12``). The run started at
07:38 and ended at 12:25 (4 h 47 min). The latency runs on the RTL and with SDF, the layout picture and the release
runs of the sign-off command followed on the same build.

Every one of the 24 steps of ``make signoff`` passed::

    channel_gds:       passed in 3730 s
    channel_views:     passed in 32 s
    signoff_channel:   passed in 2120 s
    channel_routed:    passed in 23 s
    tile_gds:          passed in 2165 s
    channel_lanes:     passed in 31 s
    channel_clocks:    passed in 0 s
    channel_area:      passed in 2 s
    tile_routed_base:  passed in 22 s
    tile_routed:       passed in 23 s
    channel_floorplan: passed in 38 s
    channel_scan:      passed in 18 s
    channel_xsim:      passed in 18 s
    handoff:           passed in 43 s
    handoff_compare:   passed in 285 s
    handoff_pins:      passed in 0 s
    tile_floorplan:    passed in 10 s
    tile_flat:         passed in 207 s
    tile_clocks:       passed in 113 s
    tile_lanes:        passed in 115 s
    tile_scan:         passed in 106 s
    tile_xsim:         passed in 104 s
    tile_latency:      passed in 30 s
    signoff_tile:      passed in 10934 s
    24 passed, 0 failed

Partition
---------

P16's final DEF equals P15's byte for byte (MD5 ``80ed345714627a6880d9f23f9c127ebe``), and its
synthesis, placement, tree and global routing logs differ from P15's only in paths and run times. P15
was built from the scripts of d73f964 at the same thread count, so every figure of P15's record
(``runs/p14_p15_revision2_partition.rst``) holds for P16.

The whole sign-off run (``-j 6``, 2,120 s, of which DRC 2,106 s with 862 rules) ended::

    SIGNOFF PASS tia_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

With ``--record`` it wrote P16's figures to ``runs/signoff.csv`` in place of release 1.1's: setup
+0.246 ns (release 1.1 +0.439), hold +0.058 ns (+0.053), power 14.11 mW (13.64), 13,429 synthesized
cells (13,132), cell area 311,044 um2 (306,566) and die 1,200,454 um2 (1,187,285). The worst setup
path is the one that P15's record reads, from ``rec_ready`` to the edge FIFO's output clock gates.

The partition's own checks passed with P15's figures: utilization 52.00% and core aspect 1.5000, core
insertion 2.052 ns and skew 0.299 ns at slow (0.936 and 0.159 ns at fast), capture skew 0.016 ns,
capture insertion 0.792 ns and data spread 0.066 ns at slow, 161.4 um from the farthest logic cell to a
group, four chains of 573, 574, 574 and 574 flops, and the four-state simulations.

The mutant check caught 29 of 30 in the whole draw and 19 of 20 in the control draw. Its survivors,
from the run's own output, are ``rtl/edge_stamper.v:134: u_edge_stamper.marker_valid is never reset``
(whole draw, mutant 11) and ``rtl/edge_fifo.v:43: u_edge_fifo.stream_enable_previous is never reset``
(control draw, mutant 107). Both are flops that take their value in a reset's first edge, a group of
``runs/m1_mutant_draws.rst``. Coverage is 99.61% of lines and 99.45% of branches, the bench passed 9
of 9 runs and the gate-level check 18 of 18.

Tile
----

T14 is the first tile with the pin script that keeps release 1.1's pin order. Its flow took 36
minutes beside the partition's sign-off run.

.. list-table::
   :header-rows: 1

   * - Item
     - T13
     - T14
   * - After the tree: setup, hold (fast hold)
     - +0.164, +0.279 (+0.147)
     - +0.234, +0.279 (+0.143)
   * - Global route overflow
     - 0
     - 0
   * - Detailed route violations
     - 0
     - 0
   * - Sign-off extraction before the setup ECO, setup and hold
     - +0.218, +0.128
     - +0.475, +0.102; no ECO round was needed
   * - Largest distance from a top logic cell to a group
     - 145.9 um
     - 146.1 um (``u_skew_unit/u_fall_hist/u_sram/u_macro_958``)
   * - Core insertion, skew across the tile and inside each partition, slow
     - 4.090, 0.507, 0.299 ns
     - 4.127, 0.563, 0.299 ns
   * - Partition pins from the tile pin, slow
     - 1.851 to 1.869 ns
     - 1.832 to 1.893 ns
   * - Lane capture skew, insertion and data spread, slow, every instance
     - 0.016, 1.358, 0.080 ns
     - 0.016, 1.358, 0.080 ns
   * - Top scan chains (bits 16 to 19)
     - 504, 505, 504, 505
     - 504, 505, 504, 505
   * - Abstract pins against release 1.1 (``make handoff-pins``)
     - four scan pins swapped
     - every pin on its edge and in its order; partition pins moved up to 8.48 um, tile pins up to
       20.64 um (``scan_out[13]``)

The tile's whole sign-off run (``-j 12``, 10,934 s, of which DRC 10,930 s with 862 rules, beside the
tile's own checks) ended::

    PASS  lvs          11 of 11 items passed, 591 s
    PASS  drc          3 of 3 items passed, 10930 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS tia_tile: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

It wrote T14's figures to ``runs/signoff.csv`` in place of release 1.0's tile row.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.1 (R2)
     - T14
   * - Setup, slow corner (shift)
     - +0.143 ns (+18.14)
     - +0.475 ns (+18.26)
   * - Hold, fast corner
     - +0.111 ns
     - +0.102 ns
   * - Clock slew, typical
     - 81.2 ps
     - 74.7 ps
   * - Static IR drop, worst rail
     - 0.091%
     - 0.139%
   * - Power, sustained workload, typical (partitions at their own figure)
     - 71.77 mW
     - 74.01 mW
   * - Top's placed cells, logic cells
     - 14,090
     - 15,217, 5,668
   * - Cell area of the top
     - 283,284 um2
     - 298,467 um2
   * - Die
     - 6,180,921 um2
     - 6,241,173 um2
   * - Coverage, lines and branches
     - 99.2%, 99.0%
     - 99.24%, 98.98%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30 (one more proved equivalent), 19 of 20

The tile's mutant survivors, from the run's own output, are
``rtl/interval_calc.v:133: u_channel2.u_interval_calc.period_valid is never reset`` (mutant 10) and
``rtl/record_queue.v:68: 'position >= SLOTS[5:0]' stuck at 0, in the logic of
u_channel3.u_record_queue.slot[12].position`` (mutant 28) in the whole draw, and
``rtl/channel_csr.v:201: u_channel3.u_channel_csr.jitter_start is never reset`` (mutant 104) in the
control draw. Mutant 28 is record queue slot 12's wrap compare, which the command proves equivalent
in some runs and not in others (a known weakness). The other two are flops that take their value in a
reset's first edge.

Every own check of the tile passed: the floorplan check (31 groups of 15 cells in the synthesized
netlist and after placement, 16 revision ties reading 0x02, 33 spare flops clocked, reset and
chained, 2,105 tie cells with at most 7 loads, 146.1 um at most from 9,562 top cells to a group), flat
timing in both modes at slow and fast, the core clock (insertion 4.127 ns, skew 0.563 ns across the
tile and 0.299 ns inside each partition, partition pins at 1.832 to 1.893 ns), the lanes of all four
instances at both corners, scan shift through 20 chains, and the four-state simulations.

Latency and hand-off views
--------------------------

The four-phase latency case passed on the RTL (12 s), on the routed netlists (30 s, a step of ``make
signoff``) and with the SDF of both routed levels at slow (487 s) and fast (603 s): 6 phase sets, 7 and
8 cycles, the four pins equal in each. Every cycle count equals release 1.0's (T9). Only the SDF runs'
boundary phases of sets 2 and 3 moved, by 64 ps, since the slow corner's insertions are C = 3.452 ns
and F = 1.303 ns (T9: 3.563 and 1.350 ns)::

    latency sdf_slow: PASS (6 sets, four pins identical in each, 7 and 8 cycles, ...)
    latency sdf_fast: PASS (6 sets, four pins identical in each, 7 and 8 cycles, ...)

``make handoff-compare`` held the views to flat timing within 3.1 ps at slow, 1.4 ps at typical and
1.1 ps at fast, the abstract matched the layout (404 signal pins, 46 supply shapes on TopMetal2) and
all 140 lane pins lay in their slots. ``make handoff-pins``::

    Abstract tia_channel.lef: 897.12 by 1338.12 um ... Pins moved: 238 of 238, largest move 8.479 um (tap_valid)
    PINS PASS: every pin keeps its edge and its order
    Abstract tia_tile.lef: 3669.12 by 1701 um, 404 signal pins; reference 404 pins
    Pins moved: 404 of 404, largest move 20.635 um (scan_out[13])
    PINS PASS: every pin keeps its edge and its order

"Integration notes" now takes its figures from this build.

Release runs
------------

After the whole runs had written ``runs/signoff.csv``, the release runs of the sign-off command ran on
the same build, each with its own ``--out``. They leave out the kit's extra DRC rules, as the command
does for a release of over 10,000 cells, and compare the figures with the record::

    signoff run signoff/tia_channel.toml --release -j 5 --out build/signoff/release_tia_channel
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tia_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    signoff run signoff/tia_tile.toml --release -j 14 --out build/signoff/release_tia_tile
    PASS  drc          3 of 3 items passed, 912 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tia_tile: 30 passed; not applicable: lock, frozen, rebuilt, faults

The tile's release run named the same three mutant survivors as its whole run.

What was not run
----------------

The typical corner is not timed by the own checks. The run-to-run spread of the tile was not measured:
T14 ran once. The kit's extra DRC rules ran in the whole runs only, as the release runs leave them out
above 10,000 cells.
