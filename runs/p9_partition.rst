P9: partition at the outline of RTL freeze
==========================================

P9 is the partition of ``make signoff`` in a clean clone with an empty build folder, 8 threads for the
flow and 5 for the sign-off run beside the tile's flow. It was built twice, from commits 8390f9c and
6b25d27, which differ in no flow input. The second build gave the same router violation counts at
every iteration, the same diodes and the same figures in every report and in sign-off, and its figures
are the ones given here. Against P8 it changes three things.

* The outline is fixed at freeze instead of being derived from synthesis: die 892.32 by 1,330.56 um,
  core 872.16 by 1,307.88 um (1,817 sites by 346 rows), which P7's routed cells and SRAMs fill to 52%.
  P8 had a core of 850.08 by 1,273.86 um, 54.99% utilized.
* Every stage estimates wires with the per-layer resistance and capacitance fitted to sign-off's
  extraction, capacitance scaled by 1.12 at slow and 0.88 at fast as sign-off scales it (correlation
  record).
* The abstract carries antenna figures on every signal pin, and the timing views take the clock slew
  that the tile drives the clock pins with (antenna record, hand-off record).

Flow
----

The partition took 37 minutes to GDS in the build of 6b25d27 (57 in that of 8390f9c, which shared the
machine with other runs), most of it in detailed routing.

::

  4_repaired.rpt      slow  setup wns   0.125  hold wns   0.179
                      fast  setup wns   2.089  hold wns   0.080
  5_1_grt.log         RSZ-0038 Inserted 75 buffers in 76 nets.   Design area 594583 um^2 52% utilization.
  5_global_route.rpt  worst slack max 0.26
  5_2_route.log       violations 8784, 3702, 3658, 344, 36, 6, 6, 0
                      GRT-0012 Found 3 antenna violations.  GRT-0015 Inserted 3 diodes.
                      violations 90, 23, 23, 0
  6_finish.rpt        worst slack max 0.48   (nominal extraction at both corners)
  routed/timing_*     setup 0.4009 (slow), hold 0.0595 (fast)   (extraction at sign-off's scales)

Sign-off
--------

The whole run of 6b25d27 ended ``SIGNOFF PASS tia_channel: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, with the lock compared, in 40 minutes at 5 threads (DRC 2,408 s). The run of
8390f9c had ended the same way without the lock, which its clone could not reach.

.. list-table::
   :header-rows: 1

   * - Figure
     - P8
     - P9
   * - Die
     - 870.24 by 1,296.54 um
     - 892.32 by 1,330.56 um (1,187,285 um2, goal 1,169,700 to 1,205,400)
   * - Utilization, cells and SRAMs over the core
     - 54.99%
     - 52.26%
   * - Cell area, placed cells
     - 306,639 um2, 18,329
     - 307,321 um2, 18,239
   * - Setup at slow
     - +0.230 ns
     - +0.401 ns
   * - Hold at fast
     - +0.045 ns
     - +0.060 ns
   * - Shift mode, setup and hold
     - +18.18 ns, +0.045 ns
     - +17.96 ns, +0.060 ns
   * - Clock slew at typical
     - 106.55 ps
     - 83.4 ps
   * - Worst slew at slow
     - 0.433 ns (limit 0.595)
     - 0.573 ns at an SRAM ``A_DIN`` (limit 0.595)
   * - Static IR drop
     - 0.10%
     - 0.141% (limit 2.0%)
   * - Power on the sustained workload
     - 13.6 mW
     - 13.64 mW
   * - Mutants caught
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20

The flow's routed report, which reads the flow's own extraction with sign-off's corner scales, gave
sign-off's setup and hold to the tenth of a picosecond.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - P9
   * - Core insertion, partition pin to any flop or SRAM, slow and fast
     - 2.7 ns
     - 1.984 ns, 0.880 ns
   * - Core skew, slow and fast
     - 0.5 ns
     - 0.242 ns, 0.118 ns
   * - Capture clock skew, slow and fast
     - 0.2 ns
     - 0.025 ns, 0.010 ns
   * - Capture and forwarded insertion at slow
     - 2.7 ns
     - 0.802 ns, 1.266 ns
   * - Lane data spread, slow and fast
     - 0.4 ns
     - 0.053 ns, 0.018 ns
   * - Die against the freeze outline
     - 892.30 by 1,330.90 um within half a site and half a row
     - 892.32 by 1,330.56 um, pass
   * - Utilization
     - 52% within 0.2 points
     - 52.26%, **miss**
   * - Floorplan and scan targets, scan shift, four-state simulation
     - pass
     - pass

The utilization miss stays in ``signoff/pending``. The outline was sized at freeze from P7's routed
area, 593,296 um2; P9's cells and SRAMs take 596,121 um2, 0.5% more. Global routing repairs twice. The flow's
own repair, at the placement margins (30% capacitance), inserted 75 buffers for 73 capacitance
violations. The project's repair that follows it, at 50%, inserted 60 buffers for 62 violations and 6
hold buffers.

Trial P9a
---------

The correlation record shows that, with the fitted wire figures, no net of 0.1 pF or more read more
than 1.43 times its global-route estimate once routed. P9a restarted P9's flow from its clock-tree
database with the capacitance margin after global routing at 43% in place of 50%
(``ROUTE_CAP_MARGIN=43`` on the command line, 4 threads, in a build folder of its own).

.. list-table::
   :header-rows: 1

   * - Figure
     - P9
     - P9a
   * - Project's repair after global route: capacitance violations, buffers, hold buffers
     - 62, 60, 6
     - 35, 31, 1
   * - Router violations at the end
     - 0
     - 0
   * - Cells, cell area
     - 18,239, 307,321 um2
     - 18,207, 306,566 um2
   * - Utilization
     - 52.26%
     - 52.19%
   * - Sign-off setup at slow, hold at fast
     - +0.401 ns, +0.0595 ns
     - +0.439 ns, +0.053 ns
   * - Worst slew and capacitance at slow
     - 0.573 ns, 7.0 fF
     - 0.554 ns, 7.0 fF

Sign-off ran only its parasitics, electrical and slack checks on P9a (``--only``), all passed. P9a
meets the utilization check by 0.01 points, so it is a candidate for the next rebuild of both levels,
not a result: no tile was built on it and no whole sign-off run was made.

Not run or not checked: the lock comparison inside this run (above); the partition's own sign-off of
the tile-level antenna effects, which only the tile's run sees.
