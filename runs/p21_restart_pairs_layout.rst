P21: layout trials of the banked record queue
=============================================

The record queue now holds waiting start markers as items in four banks of places, and a histogram
register operation waits for a held hit three cycles at most (commits 0ad4bf4 and cfc2740). The
banked queue synthesizes 8,340 um2 smaller than P20's design (flow synthesis, top area 491,215 against
499,556 um2), so at P20's core the partition would route near 51.4% against the check's 52% within
0.2 points. This record covers the partition trials that followed. Each ran in a fresh clone of the
named commit with an empty build folder, at 7 or 8 flow threads, unless a trial on a copied database
is named.

Smaller core, 1,818 sites by 346 rows
-------------------------------------

The first core for 52% was 872.64 by 1,307.88 um in the same die (commit 0ad4bf4).

- 0ad4bf4 stopped in the placement repair::

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'g_spare\[5\].u_group/u_flop/RESET_B' is dont_touch.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net net6039

  A buffer tree that global placement built on a reset net loads four spare flops, which are
  dont_touch from the stitch on. The step after the stitch now repairs those nets first, with the
  spare flops' outputs kept so that no spare flop is sized (cfc2740).

- cfc2740 stopped in global routing with 51 overflows (GRT-0116). 38 lay on one net, from a timing
  repair buffer below the strips at (410.9, 710.6) to the port buffer of ``tap_data[7]``, which
  placement had left in the histogram channel at (433.4, 1160.5), so the net crossed two strips. The
  other 13 lay in the gcells at the edge FIFO strip's south-east corner, where the main region's nets
  turn into the east column. On that build's tree database, with the port buffer moved to the column
  below its pin, 19 overflows stayed at the corner; with Metal3 and Metal5 reserved at 0.4 and 0.05
  instead of 0.5 and 0.15, 3; at 0.35 and 0, none. Global routing's repair then stood at −3.4 ns on
  the jitter offset: the 56 period and jitter configuration flops were in the histogram channel,
  beside the read-back multiplexer, and each bit ran round the strips to the interval calculation.

- fdf6b48 (port buffers out of the strips' span, configuration flops returned south with the interval
  calculation, Metal3 and Metal5 at 0.35 and 0) overflowed by 30 at the same corner. 130 of the edge
  FIFO's 190 tie cells had gathered there, and their nets ran along the strip's pin edge. On that
  build's tree database, with all 762 SRAM tie cells moved to their pins, 9 overflows stayed.

- c9655d5 (tie cells at their pins after global placement) overflowed by 24 at the corner. On its
  tree database, Metal2 and Metal3 at 0.2 and 0.25 left no overflow, but the repair's incremental
  route then stopped (``GRT-0183 heap underflow during 3D maze routing``); letting the first route end
  with its overflows, the incremental route stopped on ``GRT-0232 Routing congestion too high``.
  A second trial of the commit with six rows kept clear above the returned band stopped in the
  tree's repair (``RSZ-3009 insert_buffer failed``).

Core of 1,821 sites by 347 rows
-------------------------------

At 1,818 by 346 the cells and SRAMs stood at 52.04% at global routing before its repair, near the
check's upper bound. dfedbfb took 874.08 by 1,311.66 um and let global routing end with its
overflows. Global routing left 27, and the repair's incremental route stopped on GRT-0232.

P20's core
----------

A trial with P20's core (877.92 by 1,319.22 um) and all the changes above overflowed by 111 at global
routing: the corner again and a ``u_channel_csr`` net with 38 across the edge FIFO and jitter strips.
The corner is therefore not a matter of the column's width alone. With the configuration flops
returned south, their read-back nets and those of the counters below the strips, about 130, cross to
the read-back multiplexer in the histogram channel through it.

Two builds then took P20's flow as it was, with P20's core, settings and placement of the
configuration flops (left where placement puts them), plus the repair of the spare flops' nets: one
with the port buffers kept out of the strips' span and the SRAM ties at their pins (29b51a4), one
without them (1c07caf). Both routed globally without overflow::

    29b51a4  global routing 0 overflows; design area 595,936 um2; worst slack after the repair -0.00 ns
    1c07caf  global routing 0 overflows; design area 595,693 um2; worst slack after the repair +0.18 ns

1c07caf went on as P21 (``make signoff``), and the other build was stopped. At P20's core its cells and
SRAMs fill about 51.4% of the core, below the check's 51.8%: no outline within the die goal both
meets 52% and routes, of those tried, so utilization stays a listed miss.

The build of 1c07caf
--------------------

``make signoff`` of 1c07caf ran in a fresh clone with an empty build folder and an empty home folder
(``SIGNOFF_CORES=7``, ``CHANNEL_SIGNOFF_CORES=5``, ``TILE_SIGNOFF_CORES=12``). The partition took
70 minutes to GDS. Its route ECO ran all three rounds::

    Routed, before the ECO, worst of both corners:
    Partition ECO round 1 starts at setup -0.052 ns
    Partition ECO round 2 starts at setup -0.005 ns
    Partition ECO round 3 starts at setup -0.129 ns
    Partition ECO round 3 routing ends with 0 violations

The second round's routing moved the jitter offset's path back below its first figure, and the
third round's result was not measured before the stage ended. The partition's sign-off run::

    FAIL  slack        35 of 36 items passed, 73 s
            fail setup/func/slow_1p08V_125C: -0.17623 ns (at least 0),
            u_channel_csr/jitter_config[5]$_DFF_PN0_/Q to u_interval_calc/jitter_offset[29]$_DFF_P_/D;
            6 of 4869 endpoints miss, by 0.5279 ns in all
    PASS  drc          3 of 3 items passed, 1393 s
    SIGNOFF FAIL tia_channel (not signed off): 27 passed; failed: slack; not applicable: lock, frozen,
    rebuilt, levels, faults, record

The path is the one that P18 missed and P19 closed only through its route ECO: a jitter configuration
flop, left where placement puts it, drives the subtraction of the jitter offset. Every other check
passed: LVS, IR drop 0.119%, bench 16 of 16, coverage 99.6% and 99.5%, mutants 100% and 95% (survivor
108, as before), power 15.19 mW on the sustained workload (typical Liberty, an estimate). The own
checks read::

    routed timing (flow extraction at sign-off's scales): setup -0.1762 ns, hold +0.0587 ns (fast)
    core insertion 2.623 ns, skew 0.442 ns (slow); lanes: skew 0.038, insertion 1.221, spread 0.040 ns
    utilization 51.54% (cells 308,167 um2, SRAMs 288,800 um2)   FAIL, 52 within 0.2 points
    floorplan checks, scan shift, four-state simulation: passed

The tile (T19) routed on P21's views in 33 minutes. Its own checks read setup +0.196 ns and hold
+0.086 ns for the top after its ECO stage, core insertion 4.450 ns and skew 0.664 ns across the tile,
0.442 ns in each partition, and hand-off views and abstract pins passed; flat timing failed on the
partition's path (−0.176 ns). The tile's sign-off run was still in its DRC when this record was
written, and its levels check must fail on the partition's verdict.

What is open
------------

- Partition setup: the configuration flops need a place that serves both the interval calculation
  and the read-back multiplexer, without loading the east column's corner; returning them south
  (tried above) overflowed global routing there.
- Utilization: 52% needs a core of about 1,146,000 um2, and the cores of that size tried here
  overflowed global routing at the same corner.

CI (``.ci/run`` in a fresh clone with an empty home folder) passed 7 of 7 steps on e3dc3b8, in 13
minutes at 3 cores beside the tile's sign-off run, and on fdf6b48 in 6 minutes 48 seconds.
