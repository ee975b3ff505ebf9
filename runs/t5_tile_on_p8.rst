T5: tile on the signed-off partition P8
=======================================

T5 builds ``tia_tile`` on the views of P8, the partition that ended ``SIGNOFF PASS``, in the same
clean clone as P8. The ``make signoff`` that built P8 stopped at the tile's tree stage, and the tile
was taken on by ``make tia_tile-gds`` in that checkout, advanced commit by commit as below; each
commit changed only the tile's flow files, the pending list or the records, so the partition and its
views stayed as built. The stages that ran, with the tools' own lines:

1. Tree stage, on commit fdf011c. The repair of the ``test_mode`` net, with its case analysis
   lifted after the constraints were read again, stopped the stage:

   ::

     [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
     Error: cts.tcl, 90 ORD-2018

   The same repair on T4's saved tree database passed, so it moved to the start of the global-route
   stage, which loads the saved database (``route_setup.tcl``). There it repaired the net, which then
   reached ``u_channel0`` over a net of 3 pins, and with it the nets over the flow's 250 fF limit:
   ``RSZ-0036 Found 189 capacitance violations``, ``RSZ-0038 Inserted 164 buffers in 189 nets``.

2. Global route, on commit 40bde61: two gcells over partition 2's north edge, at x 1,836 to
   1,843 um and y 1,332 to 1,354 um, overflowed by one track (one on a layer with no capacity
   there), and the stage stopped with ``GRT-0116``. ``GLOBAL_ROUTE_ARGS`` now carries
   ``-allow_congestion``.

3. Global route, on commit 358d290: the first route passed, but the incremental reroute after the
   flow's repair disabled the non-default rule of one clock net about every four minutes
   (``GRT-0273``, nine in 35 minutes), around the same track of overflow. The tree had put such a
   rule on 120 nets, so the rules are now taken off before global routing.

4. Global route, on commit f7f25c3: with no rule left, the first route ended with no overflow, and
   the incremental reroute after the repair ran 13 minutes without a line. An incremental reroute
   that does not allow congestion reroutes the nets around an overflow up to 30 times before it
   stops (``GRT-0232``). Skipping the flow's repair (commit b052376) routed globally in six minutes,
   but the stage's report read setup −0.52 ns (TNS −12.82 ns, 55 endpoints), 8 capacitance and 5 hold
   violations, and detailed routing was stopped at its start. A repair in a hook of its own after
   the stage stopped at its first command, twice, with ``[ERROR EST-0104] inconsistent parasitics
   state`` (commits 5377a30, d92e169).

5. Global route, on commit 556db03: the flow's own repair, with ``global_route`` wrapped for the
   stage so that each ``-end_incremental`` call carries ``-allow_congestion``. The reroutes took 34 s
   and 14 s. Repair took setup from −0.518 ns to +0.201 ns at slow with the 0.2 ns margin, and left
   hold at −0.047 ns on one scan data input (``u_tile_csr/g_request[2].request_wdata[19]``) in the
   flow's view, which keeps 0.30 ns of extra hold uncertainty at the partition pins. Antenna repair
   then inserted 96 diodes (``GRT-0015``) and wrote nothing more for 15 minutes: its own incremental
   reroute is not reached by the wrapper. It is left to the detailed-routing stage, which repairs
   antennas up to five times (``MAX_REPAIR_ANTENNAS_ITER_GRT`` empty).

6. Global route, on commit 7034ffc: the stage ended in 10 minutes. Its first route ended with no
   overflow, but each of the three incremental reroutes after the repair ended with
   ``[WARNING GRT-0115] Global routing finished with congestion``, which the wrapper's
   ``-allow_congestion`` let through. The last congestion report lists 24 gcells over by one
   horizontal track, all in the band under the SRAMs (y 1,339 to 1,454 um) and all in the columns
   of the TopMetal1 straps (x 1,080, 1,721, 1,836, 2,138, 2,441 and 2,477 um), where the straps' via
   stacks from the Metal1 rails take horizontal tracks. This was read only after T6, so the summary
   first given here (no overflow) was wrong. Its report (``5_global_route.rpt``, global-route
   parasitics) read:

   ::

     worst slack max 0.01        tns max 0.00      setup violation count 0
     hold violation count 4      max slew violation count 0
     max cap violation count 4   (against the flow's 250 fF: two clock buffers of the top's
                                  root, 0.38 and 0.27 pF, and two repair buffers, 0.30 and 0.29 pF)

7. Detailed routing, on 8 threads: the optimization iterations took the violations from 6,007 to
   1,237, 860 and 84, as T4's had gone (6,084, 1,034, 759, 41). The fourth iteration, on guide
   tiles, then ran on one thread and grew to 6.0 GB, and still reported 10% after 35 minutes;
   T4's took 3 minutes 22 seconds. The run was stopped as not converging, before the router wrote
   any violation report, so the 84 violations' places were not read. T5 has no routed database, no
   GDS and no sign-off run.

   The same database was then routed again in a copy of the work folder on 14 threads, stopped
   after the third iteration (``DETAILED_ROUTE_END_ITERATION=3``; 7.5 minutes), so that the router
   wrote its report. It repeated the counts (6,007 … 84), and ``5_route_drc.rpt`` lists 61 shorts
   and 23 spacing violations: 49 on Metal5, 13 on Metal2, 9 on Metal4, 5 on TopMetal1 and 8 on
   TopMetal2. All lie in the top's band north of the partitions, y 1,300 to 1,600 um, mostly at
   x 1,000 to 1,100, 1,800 to 1,900 and 2,100 to 2,200 um, where the skew SRAMs' pins and the
   supply straps meet the repair buffers' nets (6 shorts touch the two skew SRAMs, 13 the VSS
   net). The top's own logic, and so the buffers that the 250 fF limit added, sit in that band;
   how many of the violations those buffers caused was not counted. The band's cell density
   (39% over the whole band, up to about 90% in 100 by 25 um bins west of the first SRAM) was
   not where the shorts were, which lie instead where the overflowed gcells of step 6 are.

What T5 settles so far: the ``test_mode`` net is repaired (3 pins at the first partition's pin,
against 13 over 2.9 mm), and the flow's repair after global routing now completes, reaching +0.01 ns
of setup in the global-route view. Its band under the SRAMs was short of horizontal tracks, which the
incremental reroutes' overflow showed and detailed routing could not resolve. T6 widened the band.
