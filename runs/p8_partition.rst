P8: partition signed off
========================

P8 is P7 with one change, made for P7's only open item (``u_channel_csr/period_config[26]`` driving
313 fF against Liberty's 300 at the slow corner). That net read 0.18 pF when P7's global-route
database was routed globally again, under the 0.21 pF that the 30% capacitance margin of the repair
after global routing allows, then 0.28 pF in the flow's final report and 313 fF at sign-off: 1.74
times the global-route figure. ``ROUTE_CAP_MARGIN`` went from 30 to 50, so that the repair after
global routing buffers any net above 0.15 pF.

P8 was built by ``make signoff`` in a clean clone of commit 416498f, with an empty build folder, on
8 threads beside other runs (the partition to GDS took 79 minutes, 54 of them in detailed routing).
That run's tile stage then stopped (T5 record). ``make signoff`` was started again in the same
checkout at commit 40bde61, whose changes since 416498f touch only the tile's flow, the pending list
and the records: it found the partition and its views up to date, and ran the partition's sign-off
run and own checks below.

Flow figures (the flow's own reports):

::

  4_repaired.rpt    slow  setup wns   0.202  hold wns   0.207
                    fast  setup wns   1.898  hold wns   0.080
  5_1_grt.log       RSZ-0036 Found 92 capacitance violations.
                    RSZ-0038 Inserted 89 buffers in 100 nets.
                    Total overflow 0 on every layer
  5_1_repaired.rpt  slow  setup wns   0.215 ; fast hold wns 0.081
  5_2_route.log     Number of violations = 0.
  6_finish.rpt      worst slack max 0.42; max_capacitance_check_slack 0.0553 pF

The sign-off command's whole run on this layout ended ``SIGNOFF PASS tia_channel: 28 passed`` (not
applicable: lock, frozen, rebuilt, levels, faults, record), and wrote its figures to
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - P7
     - P8
   * - Setup at slow (sign-off)
     - +0.250 ns
     - +0.230 ns
   * - Hold at fast (sign-off)
     - +0.059 ns
     - +0.045 ns
   * - Capacitance, worst pin at slow
     - 313 fF (``period_config[26]``), 1 miss
     - 272.4 fF (``u_edge_fifo/item_count[2]``), no miss
   * - Slew, worst pin at slow
     - 0.463 ns (limit 0.595)
     - 0.433 ns (limit 0.595)
   * - Clock slew at typical
     - 97.75 ps
     - 106.55 ps
   * - Cell area (sign-off)
     - 304,496 um2
     - 306,639 um2
   * - Static IR drop
     - 0.098%
     - 0.10%
   * - Power, sustained workload, typical
     - 13.59 mW
     - 13.60 mW
   * - DRC (kit deck), LVS
     - clean
     - clean

The project's own scripts, run by the same ``make signoff``, all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - P8
     - Limit
   * - Lane capture skew (slow, fast)
     - 0.017, 0.009 ns
     - 0.2 ns
   * - Lane insertion, whole tree (slow, fast)
     - 1.205, 0.540 ns
     - 2.7 ns
   * - Lane data spread (slow, fast)
     - 0.039, 0.016 ns
     - 0.4 ns
   * - Core insertion inside the partition (slow, fast)
     - 1.935, 0.941 ns
     - 2.7 ns
   * - Core skew inside the partition (slow, fast)
     - 0.285, 0.174 ns
     - 0.5 ns
   * - Utilization, core aspect
     - 54.99%, 1.4985
     - 52 ± 3%, 1.5 ± 0.045
   * - Floorplan and scan targets
     - pass
     - 
   * - Scan shift
     - 4 chains pass
     - 
   * - Four-state simulation
     - RTL, synthesized and scan netlists pass
     - 
