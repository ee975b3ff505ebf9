T7: tile on P9, the clean rebuild
=================================

T7 is the tile of ``make signoff`` in a clean clone with an empty build folder (8 threads for the flow),
on P9's views. Like P9 it was built twice, from commits 8390f9c and 6b25d27, with the same router
violation counts, diodes and slack at every step. The figures here come from the build of 6b25d27,
whose sign-off run and own checks ran to the end. Against T6 it changes the partition outline (P9 record), the
wire parasitics of every stage (correlation record), the antenna figures in the partition abstract and
the place of the partition-edge diodes after the repair that follows global routing (antenna record),
and the clock slew of the partition's timing views. The die is 3,649.92 by 1,693.44 um (6,180,884
um2, goal at most 6,305,800), with the north strip at 309.96 um and 20.16 um channels.

Trial on P8
-----------

Before T7 reached the tile, the same tile flow ran in a working checkout on P8's layout, with P8's
views rewritten with the antenna figures and the clock slew. It routed with no violation, needed no
change in its ECO stage (setup +0.282 ns at slow from sign-off's extraction), and passed sign-off's
parasitics, antenna, routing, slack, electrical and clocks checks in a partial run. It was not run
further.

Flow
----

The tile took 71 minutes from synthesis to the ECO's GDS in the build of 6b25d27 (79 in that of
8390f9c), most of them in detailed routing.

::

  4_repaired.rpt      slow  setup wns  -0.030  hold wns   0.271
                      fast  setup wns   1.062  hold wns   0.147
  5_1_grt.log         RSZ-0038 Inserted 126 buffers in 150 nets; Inserted 698 buffers in 747 nets.
                      RSZ-0032 Inserted 116 hold buffers.
                      Added 540 antenna diodes at partition inputs and 511 beside the gates
                      that partition outputs drive
                      no GRT-0115 in any reroute; Metal2 67.26%, Metal3 41.92%, Metal4 19.46%
  5_global_route.rpt  worst slack max -0.15
  5_2_route.log       violations 4649, 625, 385, 0
                      antenna repair rounds: 40, 3, 1, 1 violations; 70, 4, 1, 2 diodes
                      violations after the last round 39, 0
  6_finish.rpt        worst slack max 0.19   (nominal extraction at both corners)
  routed/base         setup -0.0050 (slow), hold +0.1232 (fast)   (sign-off's corner scales)
  7_eco.log           worst slack max -0.005 before; RSZ-0043 Swapped pins on 3 instances;
                      0.098 after repair on the old wires; violations 3, 0; 0 antenna violations
  routed/eco          setup +0.0266 (slow), hold +0.1232 (fast)

Sign-off
--------

The whole run in ``make signoff`` (12 threads) ended ``SIGNOFF PASS tia_tile: 30 passed; not applicable:
frozen, rebuilt, faults, record`` after 4 hours, nearly all of it in DRC (14,468 s). Of the kit's six
groups of extra rules, the latch-up group (``LU.c``, ``LU.c1``) took the whole time on one core, and the
next longest 9,625 s. Every other check had passed after 16 minutes.

::

  PASS  slack        36 of 36 items passed
        setup/func/slow_1p08V_125C  0.026642 ns, u_skew_unit/u_fall_hist/older_count[0] to newer_count[31]
        hold/func/fast_1p32V_m40C   0.12318 ns, u_skew_unit/u_rise_hist/stage1_bin[2] to newer_bin[0]/SCD
  PASS  electrical   worst slew 0.228 ns (0.595), capacitance 16.28 fF (64) at slow
  PASS  clocks       clock slew 89.69 ps at typical (150)
  PASS  antenna      0 nets break an antenna rule
  PASS  ir           VDD 0.093%, VSS 0.089% (at most 1)
  PASS  power        71.96 mW on the run test=workload, mode func, typical
  PASS  lvs          compared 209497 instances, 13937 nets and 406 ports
  PASS  mutants      28 of 30 caught (1 other proved equivalent); control 19 of 20
  PASS  goals        die_area_um2 6.1809e+06 (at most 6.3058e+06)

The flow's routed report after the ECO (+0.0266 ns, +0.1232 ns) equals sign-off's setup and hold.
The worst setup path is the skew histogram's increment, as before the ECO, and the worst hold a scan
link in the same histogram.

On the same build, ``signoff run signoff/tia_tile.toml --release`` with its own ``--out`` ended
``SIGNOFF PASS tia_tile: 31 passed; not applicable: frozen, rebuilt, faults``, and the partition's
release run ``SIGNOFF PASS tia_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults``. A
first tile release run, started before the whole run had written its figures to ``runs/signoff.csv``,
failed only its record check against T6's recorded die, core and power figures.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check (``scripts/signoff_all.sh`` step)
     - Limit
     - T7
   * - Flat timing, both modes, slow and fast (``tile_flat``)
     - 0 ns
     - no violation; func setup +0.027 ns slow, hold +0.227 ns slow and +0.059 ns fast; shift setup
       +17.961 ns slow, hold +0.059 ns fast
   * - Core insertion, tile pin to any flop or SRAM, slow (``tile_clocks``)
     - 5.1 ns
     - 4.186 ns (fast 1.723 ns)
   * - Core skew across the tile, within a partition, slow
     - 0.8 ns, 0.5 ns
     - 0.587 ns, 0.242 ns
   * - Core clock at the partition pins, slow
     - 2.0 ns
     - 1.864 to 1.914 ns
   * - Forwarded-clock skew, insertion and data spread, four lanes, slow and fast (``tile_lanes``)
     - 0.2, 2.7, 0.4 ns
     - 0.025, 1.405, 0.064 ns slow; 0.010, 0.598, 0.023 ns fast (lane report excerpt, t7_lanes.rst)
   * - Floorplan, pins, south strip, channels, scan chains (``tile_floorplan``)
     - pass
     - pass, channels 20.16 um, 404 of 404 pins on their sides, 140 lane ports buffered
   * - Scan shift through every chain (``tile_scan``)
     - pass
     - 20 chains, 140 s
   * - Four-state simulation after reset (``tile_xsim``)
     - no unknown control output
     - RTL, netlist and scan netlist pass
   * - Hand-off views against the layout (``handoff_compare``)
     - 20 ps, abstract as the layout
     - within 4.1 ps at every corner, abstract with no mismatch, 140 lane pins in their slots

In the build of 8390f9c the flat check failed. It read the flow's final netlists, which leave out the
antenna diodes, so the nets with a diode were only partly annotated and lost their wire resistance. It
read 8 hold misses of 2 ps at fast, all on scan links in the partitions' period histograms, where
sign-off's timing of P9, from the database, reads +0.084 ns on the same path
(``u_channel2/u_period_hist/newer_count[4]``). The flat checks now write their own netlists with the
diodes (``scripts/flat_netlist.tcl``, commit f07c3a7), and in the build of 6b25d27 the check passed.

Not run or not checked: the stricter antenna deck of T6's probe; the typical corner in the flat checks;
the hand-off comparison's scan ports (left out, since the views are written in the functional mode);
density in sign-off's DRC (its note). The release runs leave out the kit's extra DRC rules above 10,000
cells, which the whole run ran.
