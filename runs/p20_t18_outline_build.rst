P20 and T18: the repaired design on the larger outline
=====================================================

P19 and T17 (``make signoff`` of 812ee99, record "P19 and T17") met every limit but the partition's
utilization, 52.28% against 52% within 0.2 points, and T17's sign-off run had failed only its levels
check, on the partition's first verdict. The repeated tile run had not ended when its build folder was
lost with its machine. This record covers the rebuild of that design, the cause found for the
partition's setup trouble on the larger outline, and the ``make signoff`` of both levels that followed.

P19 and T17 rebuilt
-------------------

``make signoff`` of 761081e (the design of P19 and T17; later commits had changed only records) ran in
a fresh clone with an empty build folder and an empty home folder at 8 flow threads
(``SIGNOFF_CORES=8``, ``CHANNEL_SIGNOFF_CORES=6``, ``TILE_SIGNOFF_CORES=12``). Its steps ended with 23
passed and one failed, ``channel_area`` (utilization 52.28%). The partition repeated P19: the same 87
subtree buffers and 3 leaf nets, the same three route ECO rounds from −0.069 to +0.047 ns, cells
314,240 um2. The sign-off runs::

    SIGNOFF PASS tia_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tia_tile: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The tile's run, with the levels check on this build's partition verdict, took 6,269 s for DRC with the
kit's extra rules and gave setup +0.257 ns and hold +0.125 ns, T17's figures. Its processes ran at a
lower priority once the build below had started. This build is superseded by P20 and T18 and is not
named by the README's figures.

The cause: repair buffers left north of the strips
--------------------------------------------------

Trial P20a took the partition to global routing in a scratch folder (5 threads) with the largest 2:3
outline within the goal (as P19b), the balancing band narrowed to 0.15 ns against P19b's skew of
0.508 ns, and a setup margin of 0.3 ns. The repair after the tree ended at −0.067 ns, global routing's
estimate at −0.163 ns (−0.26 ns in the stage report). The worst path::

    Startpoint: u_channel_csr/period_config[5]$_DFF_PN0_
    Endpoint: u_interval_calc/period_excess[23]$_DFF_P_
         1    0.13    1.71    1.35    8.68 ^ u_interval_calc/_1396_/Y (sg13g2_xnor2_1)
         2    0.11    0.16    0.52    9.24 ^ place6323/X (sg13g2_buf_8)
                                 -0.26   slack (VIOLATED)

The cells on it sat at::

    u_interval_calc/_1396_                  sg13g2_xnor2_1    762.2    661.5
    place6323                               sg13g2_buf_8      763.7   1058.4
    u_interval_calc/period_excess[23] D pin                   760      665

The buffer stood 390 um north of both its driver and its load, beyond the edge FIFO strip (whose
bottom lies at y 734.66 um). Global placement's timing repair had put it between the two cells while
they lay north of the strips; the step that returns the ``u_interval_calc`` cells below the strips
then moved the two cells and left the buffer, which belongs to no listed module. A search of P19's
placement (the rebuild above) for buffer trees whose driver and every load lie below the strips while
a buffer lies above found four::

    root u_interval_calc/_1694_ via place6348 @816,847  -> jitter_offset[23]
    root u_interval_calc/_1696_ via place6347 @814,922  -> jitter_offset[22]
    root u_interval_calc/_1396_ via place6350 @811,779  -> period_excess[23]
    root u_interval_calc/_1698_ via place6351 @802,1070 -> jitter_offset[21]

Three of them feed the jitter offset, the path that P18 missed and P19 closed only through its route
ECO, and whose routed extraction read 0.1 to 0.4 ns worse than global routing's estimate.

``flow/tia_channel/main_region.tcl`` now also returns such buffer trees: a tree of unfixed buffers is
returned when the cell that drives it and every load at its ends lie below the strips, each buffer to
the mean place of the driver and its own loads, and detailed placement legalizes them. P20a was run
again from global placement with that step (one buffer moved)::

    after the tree:         slow setup +0.302 ns, hold +0.150 ns; fast hold +0.080 ns
    after global routing:   slow setup +0.303 ns; fast hold +0.081 ns
    routed, flow extraction at sign-off's scales, before the ECO: setup +0.463 ns, hold +0.043 ns
    route ECO: no round (setup above its target)
    core skew 0.479 ns, insertion 2.274 ns (slow); utilization 52.03%, cells 313,755 um2

The balancing took 53 subtree buffers and 9 leaf nets, sinks within 2.099 to 2.298 ns at the tree.
All four changes (outline, buffer return, band 0.15 ns, setup margin 0.3 ns) went into commit c904407.
Which of the band and the margin the result needs alone was not tried.

The build
---------

P20 and T18 are the partition and the tile of ``make signoff`` of c904407 in a fresh clone with an
empty build folder and an empty home folder, at the same thread counts as above, started at 10:51.
Every step passed::

    channel_gds:       passed in 2616 s
    tile_gds:          passed in 1010 s
    signoff_channel:   passed in 1231 s
    channel_area:      passed in 1 s
    signoff_tile:      passed in 5775 s
    24 passed, 0 failed

P20's routed DEF equals P20a's byte for byte (P20a ran at 5 and 6 threads, P20 at 8).

Partition
---------

::

    SIGNOFF PASS tia_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - P19
     - P20
   * - Setup, slow (sign-off)
     - 0 ns
     - +0.047 ns, after three ECO rounds
     - +0.451 ns, no ECO round
   * - Hold, fast (sign-off)
     - 0 ns
     - +0.047 ns
     - +0.043 ns
   * - DRC with the kit's extra rules, LVS
     - clean
     - clean (1,294 s)
     - clean (1,223 s)
   * - Static IR drop
     - 2.0%
     - 0.121%
     - 0.145%
   * - Coverage, lines and branches
     - 90%
     - 99.6%, 99.5%
     - 99.6%, 99.5%
   * - Mutants
     - 85% of 30, 70% of 20
     - 30 of 30, 19 of 20 (108 survives)
     - 30 of 30, 19 of 20 (108 survives)
   * - Power, typical (estimate)
     -
     - 14.66 mW
     - 14.55 mW
   * - Die
     - 1,169,700 to 1,205,400 um2
     - 897.12 by 1,338.12 um
     - 898.08 by 1,341.90 um, 1,205,134 um2
   * - Core aspect (own script)
     - 1.5 within 0.003
     - 1.5000
     - 1.5027
   * - Utilization (own script)
     - 52% within 0.2 points
     - 52.28% (missed)
     - 52.03%
   * - Core skew, insertion, slow (own script)
     - 0.5 ns, 2.7 ns
     - 0.467 ns, 2.256 ns
     - 0.479 ns, 2.274 ns
   * - Lane skew, spread, slow (own script)
     - 0.2 ns, 0.4 ns
     - 0.035 ns, 0.039 ns
     - 0.035 ns, 0.037 ns

The sign-off slack check's worst setup endpoint is ``u_edge_fifo/u_sram/u_macro/A_DIN[23]`` and its worst
hold endpoint ``u_jitter_hist/older_count[8]/SCD`` (flow extraction, ``make tia_channel-routed-timing``).
The partition's skew pair is ``u_jitter_hist/older_count[20]`` late against
``u_transition_encoder/samples_valid`` early. The scan chains hold 581, 582, 581 and 582 flops, and the
scan shift and four-state simulations passed.

Tile
----

T18's outline follows from P20's abstract: 3,672.96 by 1,704.78 um. Its setup ECO stage read +0.185 ns
on sign-off's extraction and made no round.

::

    SIGNOFF PASS tia_tile: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - T17
     - T18
   * - Setup, slow; hold, fast (sign-off)
     - 0 ns
     - +0.257 ns; +0.125 ns
     - +0.185 ns (``u_skew_unit/u_rise_hist/newer_count[2]``); +0.123 ns
   * - DRC with the kit's extra rules
     - clean
     - clean (6,044 s)
     - clean (5,772 s)
   * - Static IR drop
     - 1.0%
     - passed
     - 0.126%
   * - Bench, coverage (lines, branches)
     - 90%
     - 20 of 20
     - 20 of 20; 98.7%, 98.4%
   * - Mutants
     - 85% of 30, 70% of 20
     - survivors 10, 31; 98, 104
     - 28 of 30 (1 more proved equal), 18 of 20; survivors 10, 31; 98, 104
   * - Power, typical (estimate)
     -
     - 76.37 mW
     - 75.95 mW
   * - Core insertion (own script)
     - 5.1 ns
     - 4.150 ns slow, 1.735 ns fast
     - 4.189 ns slow, 1.765 ns fast
   * - Core skew across the tile (own script)
     - 0.8 ns
     - 0.675 ns
     - 0.724 ns
   * - Core skew within each partition (own script)
     - 0.5 ns
     - 0.467 ns
     - 0.479 ns
   * - Arrival at the partition clock pins (own script)
     - 2.0 ns
     - 1.842 to 1.857 ns
     - 1.827 to 1.870 ns
   * - Lanes: skew, insertion, spread, slow (own script)
     - 0.2, 2.7, 0.4 ns
     - 0.035, 1.350, 0.062 ns
     - 0.035, 1.381, 0.049 ns

The tile's skew pair is the top's spare flop ``g_spare[26]`` (4.189 ns late) against
``u_channel0/u_transition_encoder/samples_valid`` (3.400 ns early), with 0.065 ns of common-path
pessimism removed at ``core_clock_trunk_root/X``. Flat timing across the hierarchy found no violation
in either mode at either corner. Scan shift (20 chains), the four-state simulations, the floorplan
check, the hand-off comparison (every figure within 2.4 ps of flat timing) and the abstracts' pin
edges and order against release 1.1 passed. The four-phase latency on the routed netlist gave 7 and
8 cycles in 6 sets, four pins identical in each.

The latency targets on the RTL and with the SDF of both routed levels ran afterwards on the same build
(``make tia_tile-latency-rtl``, ``make tia_tile-latency-sdf``). The release rule took the slow corner's
insertions, C = 3.666 ns to the read register and F = 1.323 ns to the FIFO entries (T17: 3.649 and
1.293 ns)::

    latency rtl: PASS (6 sets, four pins identical in each, 7 and 8 cycles, ...)
    latency sdf_slow: PASS (6 sets, four pins identical in each, 7 and 8 cycles, ...)
    latency sdf_fast: PASS (6 sets, four pins identical in each, 7 and 8 cycles, ...)

CI's command (``.ci/run``) passed on a clean clone of c904407 with an empty home folder: 7 steps
passed in 7 min 4 s, and again on 24480ce (this record's earlier state) in 6 min 42 s.

Not run
-------

No release run (``--release``) on this build. The trial did not separate the effects of the balancing
band and the setup margin. ``runs/signoff.csv`` stays release 2.0's record.
