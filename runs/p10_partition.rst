P10: partition with the smaller capacitance margin after global routing
=========================================================================

P10 is the partition of ``make signoff`` in a clean clone of commit 22f0813 with an empty build
folder, 8 threads for the flow and 5 for the sign-off run beside the tile's flow. It differs from P9 in
one setting: the project's repair after global routing keeps a capacitance margin of 43% instead of
50% (``ROUTE_CAP_MARGIN``). The correlation record shows that, with the wire figures fitted to
sign-off's extraction, no net of 0.1 pF or more read more than 1.43 times its global-route estimate
once routed, so a net repaired above 57% of its limit reads at most 82% of it at sign-off. P9's 50%
came from P7's ratio of 1.74, measured with the platform's wire figures.

Every stage up to the clock tree gave the same database as P9, and the repair after global routing
the same cells as trial P9a (P9 record), which had started from P9's clock-tree database at 4 threads.

Flow
----

The partition took 54 minutes to GDS, 38 of them in detailed routing.

::

  4_repaired.rpt      slow  setup wns   0.125  hold wns   0.179
                      fast  setup wns   2.089  hold wns   0.080
  5_1_grt.log         flow's repair at 30%:    RSZ-0036 Found 73 capacitance violations.
                                               RSZ-0038 Inserted 75 buffers in 76 nets.
                      project's repair at 43%: RSZ-0036 Found 35 capacitance violations.
                                               RSZ-0038 Inserted 31 buffers in 38 nets.
                                               RSZ-0032 Inserted 1 hold buffers.
                                               GRT-0015 Inserted 2 diodes.
  5_1_repaired.rpt    slow  setup wns   0.260  hold wns   0.179
                      fast  setup wns   2.104  hold wns   0.078
  5_2_route.log       violations 9016, 3816, 3546, 220, 3, 3, 0
                      GRT-0012 Found 4 antenna violations.  GRT-0015 Inserted 4 diodes.
                      violations 106, 14, 5, 0
  6_report.log        Design area 595366 um^2 52% utilization.
  6_finish.rpt        worst slack max 0.52   (nominal extraction at both corners)

.. list-table::
   :header-rows: 1

   * - Figure
     - P9 (margin 50%)
     - P10 (margin 43%)
   * - Project's repair after global route: capacitance violations, buffers, hold buffers
     - 62, 60, 6
     - 35, 31, 1
   * - Placed cells, cell area
     - 18,239, 307,321 um2
     - 18,207, 306,566 um2
   * - Utilization, cells and SRAMs over the core
     - 52.26%
     - 52.19%

The router needed 4 diodes after detailed routing (P9: 3), and the partition's figures otherwise
moved by little: the few buffers less left a few long nets slower and some faster.

Sign-off
--------

The whole run ended ``SIGNOFF PASS tia_channel: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record``, with the lock compared, in 54 minutes at 5 threads beside the tile's flow (DRC
3,225 s).

::

  PASS  slack        36 of 36 items passed
        setup/func/slow_1p08V_125C  0.43883 ns, rec_ready to u_edge_fifo/g_buffer[1].u_gate_entry/u_cell/GATE
        hold/func/fast_1p32V_m40C   0.053035 ns, u_record_queue/head[1] to slot[11].slot_entry[24]/SCD
  PASS  electrical   worst slew 0.5536 ns at u_period_hist/u_sram/u_macro/A_DIN[16] (at most 0.5952)
  PASS  clocks       clock slew 82.148 ps at typical (at most 150)
  PASS  ir           VSS 0.13958 %, VDD 0.12558 % (at most 2)
  PASS  power        13.64 mW on the run test=workload, mode func, typical
  PASS  goals        die_area_um2 1.1873e+06

.. list-table::
   :header-rows: 1

   * - Figure
     - P9
     - P10
   * - Setup at slow, hold at fast
     - +0.401 ns, +0.0595 ns
     - +0.439 ns, +0.053 ns
   * - Shift mode, setup and hold
     - +17.96 ns, +0.060 ns
     - +17.99 ns, +0.053 ns
   * - Worst slew at slow (limit 0.595 ns)
     - 0.573 ns
     - 0.554 ns
   * - Clock slew at typical
     - 83.4 ps
     - 82.1 ps
   * - Static IR drop
     - 0.141%
     - 0.140%
   * - Power on the sustained workload
     - 13.64 mW
     - 13.64 mW

The flow's routed report, from its own extraction at sign-off's corner scales, gave sign-off's setup
and hold to the tenth of a picosecond (+0.4388 ns, +0.0530 ns).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - P10
   * - Core insertion, partition pin to any flop or SRAM, slow and fast
     - 2.7 ns
     - 1.994 ns, 0.894 ns
   * - Core skew, slow and fast
     - 0.5 ns
     - 0.249 ns, 0.130 ns
   * - Capture clock skew, slow and fast
     - 0.2 ns
     - 0.021 ns, 0.009 ns
   * - Capture and forwarded insertion at slow
     - 2.7 ns
     - 0.804 ns, 1.268 ns
   * - Lane data spread, slow and fast
     - 0.4 ns
     - 0.053 ns, 0.018 ns
   * - Die against the freeze outline
     - 892.30 by 1,330.90 um within half a site and half a row
     - 892.32 by 1,330.56 um, pass
   * - Utilization
     - 52% within 0.2 points
     - 52.19%, pass
   * - Floorplan and scan targets, scan shift (4 chains of 568), four-state simulation
     - pass
     - pass

The utilization check passes by 0.01 points. A few cells more in a later rebuild, such as repair
buffers after a change upstream, would take it over again.

Not run or not checked: the tile-level antenna effects behind the partition pins, which only the
tile's run sees; density in sign-off's DRC (its note).
