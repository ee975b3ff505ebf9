P11 and T9: the release build
=============================

P11 and T9 are the partition and the tile of ``make signoff`` in a clean clone of commit 28372be with
an empty build folder: 8 threads for both flows, 5 for the partition's sign-off run beside the tile's
flow and 12 for the tile's. The commit holds both fixes of the T8 record, SRAM hold delay at the SRAM
pins (f5b05e1) and the ECO in rounds (35af82e), and an empty ``signoff/pending``.

Flow
----

The partition took 48 minutes to GDS and the tile 38 minutes, its ECO included. Both levels repeated
their predecessors exactly: P11's routed DEF is identical to P10's, and T9's final DEF to that of trial
T8b (same MD5 sum), which had started from T8's placement at the same thread count. The ECO found
+0.143 ns against its target of 0.02 ns and made no round.

::

  tile 4_1_cts.log     SRAM hold round 0: 86 of 104 inputs short of hold
                       SRAM hold round 2: 0 of 104 inputs short of hold
                       Delayed SRAM inputs with 102 cells of sg13g2_dlygate4sd3_1
  tile 4_repaired.rpt  slow  setup wns   0.126  hold wns   0.271
                       fast  setup wns   1.062  hold wns   0.147
  tile 5_2_route.log   GRT-0012 Found 43 antenna violations.  GRT-0015 Inserted 73 diodes.
  tile 7_eco.log       Before the ECO, worst of both corners:  worst slack max 0.143
                       ECO round 1 starts at setup 0.143 ns

Sign-off
--------

The partition's whole run ended ``SIGNOFF PASS tia_channel: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record`` in 51 minutes, with every figure as in P10 (setup +0.439 ns at slow,
hold +0.053 ns at fast, utilization 52.19%).

The tile's whole run ended ``SIGNOFF PASS tia_tile: 30 passed; not applicable: frozen, rebuilt,
faults, record`` in 4 hours 21 minutes at 12 threads, nearly all of it in DRC (15,625 s, clean), and
recorded ``runs/signoff.csv``. Every figure of its report equals trial T8b's.

::

  PASS  slack        setup/func/slow_1p08V_125C 0.143 ns, hold/func/fast_1p32V_m40C 0.111 ns;
                     shift setup +18.14 ns, hold +0.113 ns
  PASS  electrical   worst slew 0.1916 ns (0.5952), capacitance 20.64 fF (64) at slow
  PASS  clocks       clock slew 81.241 ps at typical (150)
  PASS  ir           0.09075 % (at most 1)
  PASS  power        71.77 mW on the run test=workload, mode func, typical
  PASS  levels       1 of 1 items passed
  PASS  goals        die_area_um2 6.1809e+06 (at most 6.3058e+06)
  PASS  drc          3 of 3 items passed, 15625 s

The flow's routed reports (``make tia_channel-routed-timing``, ``make tia_tile-routed-timing``), from
its own extraction at sign-off's corner scales, read the same figures at both levels: tile setup
+0.1431 ns at slow, hold +0.1107 ns at fast and the worst net capacitance 20.6 fF, partition setup
+0.4388 ns and hold +0.0530 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - T8 (build of 22f0813)
     - T9 (build of 28372be)
   * - Setup at slow, hold at fast
     - −0.084 ns after the ECO, +0.114 ns
     - +0.143 ns with no ECO round, +0.111 ns
   * - Shift mode, setup and hold
     - +18.09 ns, +0.117 ns
     - +18.14 ns, +0.113 ns
   * - Placed cells in the top, cell area
     - 14,175, 284,447 um2
     - 14,072, 283,041 um2
   * - Power on the sustained workload, typical
     - 71.77 mW
     - 71.77 mW
   * - Sign-off verdict
     - ``SIGNOFF FAIL`` (slack)
     - ``SIGNOFF PASS``

Release runs
------------

On the same build, after the whole runs had written ``runs/signoff.csv``, the release runs of the
sign-off command (each with its own ``--out``) ended as follows. Both left out the kit's extra DRC rules,
as the command does for a release of over 10,000 cells, and compared the figures with the record.

::

  signoff run signoff/tia_channel.toml --release -j 4 --out build/signoff/release_tia_channel
  PASS  record       17 of 17 items passed
  SIGNOFF PASS tia_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

  signoff run signoff/tia_tile.toml --release -j 12 --out build/signoff/release_tia_tile
  PASS  record       18 of 18 items passed
  SIGNOFF PASS tia_tile: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.0 is commit 28372be. No tag marks it in the repository.

Own checks
----------

Every own check of ``make signoff`` passed at both levels (22 steps). The figures are in the README
and in "Integration notes".

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - T9 with P11 in each instance
   * - Flat timing, both modes, slow and fast
     - 0 ns
     - no violation; setup +0.143 ns at slow, hold +0.053 ns at fast
   * - Core insertion, tile pin to any flop or SRAM, slow and fast
     - 5.1 ns
     - 4.295 ns, 1.784 ns
   * - Core skew across the tile, within a partition, slow
     - 0.8 ns, 0.5 ns
     - 0.676 ns, 0.249 ns
   * - Forwarded-clock skew, insertion and data spread, four lanes, slow
     - 0.2, 2.7, 0.4 ns
     - 0.021, 1.406, 0.064 ns
   * - Partition outline and utilization
     - 892.30 by 1,330.90 um, 52% within 0.2 points
     - 892.32 by 1,330.56 um, 52.19%
   * - Hand-off views against flat timing and the layout
     - 20 ps
     - within 4.1 ps; abstract as the layout, 140 lane pins in their slots
   * - Floorplan and scan targets, scan shift (20 chains), four-state simulation
     - pass
     - pass

After the run, on its build, the four-phase latency case passed on the RTL, on the routed netlists and
on them with the SDF at slow and at fast: 7 and 8 cycles, the four pins identical in every set
(``make tia_tile-latency-rtl``, ``-netlist``, ``-sdf``). The lane report excerpt is in the T9 lane
record (t9_lanes.rst).

Not run or not checked: density in sign-off's DRC (its note), and the kit's extra DRC rules in the
release runs, which leave them out above 10,000 cells (the whole runs ran them). The typical corner
is not timed by the own checks.
