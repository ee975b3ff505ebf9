P19 and T17: partition closure after the repair build
=====================================================

P18 (``make signoff`` of b76f600, record "P17 to T16") missed the partition's setup by 0.119 ns, its
clock slew at four pins (225 ps at typical) and its utilization (52.87%). This record covers the trials
that found the causes on P18's floorplan and the ``make signoff`` that followed.

Trials on P18's floorplan
-------------------------

Each trial reran the partition's flow from P18's placed or synthesized database in a scratch folder, at
4 to 8 threads, with the scripts of the working tree. The clock stage takes about 3 min, so the
balancing was judged there and at global routing, and the last trial was taken through detailed routing.

The balancing's first-round target is the latest functional sink. A list of the 40 latest leaf nets of
P18's tree, with every buffer on their clock path, showed where the target came from::

    2.277 n=8 sink u_jitter_hist/held_valid @362,1096 chain clkbuf_leaf_32_core_clk_regs(buf_8@360,1111)
          > clkbuf_4_12_0_core_clk_regs(buf_8@537,714) > clkbuf_3_6_0_core_clk_regs(buf_8@373,684) > ...
    2.273 n=5 sink u_jitter_hist/pending_all @312,1115 chain clkbuf_leaf_33_core_clk_regs(buf_8@329,1115)
          > clkbuf_4_12_0_core_clk_regs(buf_8@537,714) > ...
    2.148 n=1 sink u_edge_fifo/head_valid @813,941 chain clock_sharpen8116(buf_4@813,937)
          > clkbuf_4_13_0_core_clk_regs(buf_8@516,725) > ...

The tree builder clusters sinks without the SRAMs in view. Register leaves in the histogram channel (y
about 1,100 um) hang on level-4 nodes south of the edge FIFO strip (y about 714 um), whose wire runs round
the strips through a side column, and they arrive 0.15 to 0.2 ns after the main region's leaves (1.85 to
1.95 ns). Every leaf net more than 0.2 ns ahead of the target then took a buffer of its own: 576 leaf
nets in four rounds (427, 129, 18, 2).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - rehang
     - Move each clock load driven across an SRAM to the nearest ungated node on its own side
     - 16 loads moved, target 2.211 ns, still 413 leaf nets delayed; the nodes in the arrival window were
       250 to 480 um away. Not kept.
   * - config south
     - Return the configuration registers and their clock gates with the interval calculation
       (``MAIN_REGION_MODULES``)
     - Repair at the tree +0.204 ns where P18 stalled at +0.037 ns, but the new placement's target rose to
       2.430 ns and 965 leaf nets were delayed (448, 370, 135, 12)
   * - subtree
     - config south, and delay whole early subtrees from the root down before the leaf nets
     - 21, 4 and 5 subtrees in three rounds, 44 buffers, then 5 leaf nets; sinks 2.231 to 2.486 ns
   * - subtree, routed
     - the subtree trial through detailed routing and extraction
     - core skew 0.481 ns, insertion 2.424 ns, utilization 52.33%; setup −0.251 ns at slow on the routed
       extraction at sign-off's scales, where global routing's estimate read +0.145 ns
   * - route ECO
     - the setup ECO hook run on the routed subtree trial
     - −0.251 ns before, +0.113 ns after resizing 10 cells on the old wires, +0.035 ns routed and extracted
       again after one round

The routed subtree trial's worst path ran from ``u_channel_csr/jitter_config[8]`` (an
``sg13g2_sdfrbpq_2`` driving 274 fF) through the jitter offset's subtraction to a ``sg13g2_buf_1``
driving 115 fF. The returned configuration registers land scattered across the main region's rows, so
that change was withdrawn. The subtree balancing and the setup ECO at the end of detailed routing were
kept. On P18's own placement the subtree balancing took 87 buffers in four rounds (20, 32, 17 and 12
subtrees) and 3 leaf nets, and the sinks arrive within 2.079 to 2.313 ns.

A balance buffer behind another one can drive sinks far apart, as in P18's record counter. Such a buffer
is now sized up to ``sg13g2_buf_8`` when a sink's edge passes 140 ps at slow. No buffer needed it in the
trials, since the subtree balancing left 3 to 5 leaf nets to the leaf rounds.

The build
---------

P19 and T17 are the partition and the tile of ``make signoff`` in a fresh clone with an empty build
folder and an empty home folder, at 8 flow threads (``SIGNOFF_CORES=8``, ``CHANNEL_SIGNOFF_CORES=6``,
``TILE_SIGNOFF_CORES=12``), started at 05:57 on commit 8802e51. Its first trial had stopped on a
variable that the hook read at the wrong level, so the clone was moved to the fix, 812ee99, while the
partition was still in global routing, before its detailed routing reached the hook. No other file
differs between the two commits. An earlier start of the same command on f71cb06 (configuration
registers returned south, leaf balancing) was stopped in its clock stage once the subtree trial had
shown 965 balance buffers against 44.

The steps ended as follows::

    channel_gds:       passed in 2855 s
    channel_views:     passed in 23 s
    tile_gds:          passed in 1088 s
    signoff_channel:   FAILED in 1277 s
    channel_routed, channel_lanes, channel_clocks: passed
    channel_area:      FAILED in 2 s
    channel_floorplan, channel_scan, channel_xsim: passed
    handoff, handoff_compare, handoff_pins: passed
    tile_floorplan, tile_flat, tile_clocks, tile_lanes, tile_scan, tile_xsim, tile_latency: passed

Partition
---------

The subtree balancing repeated the trial on P18's placement exactly: 87 buffers for 81 subtrees in four
rounds, 3 leaf nets, sinks within 2.079 to 2.313 ns. The setup ECO at the end of detailed routing read
−0.069 ns and made three rounds::

    Routed, before the ECO, worst of both corners:
    worst slack max -0.069
    Partition ECO round 1 changed 7 cells on 22 nets
    Partition ECO round 1 routing ends with 0 violations
    worst slack max -0.014
    Partition ECO round 2 changed 6 cells on 18 nets
    worst slack max -0.023
    Partition ECO round 3 changed 8 cells on 21 nets
    Partition ECO round 3 routing ends with 0 violations
    worst slack max 0.047

Each round's repair read +0.04 to +0.13 ns on the old wires, and the rerouted nets gave back most of it.
The sign-off run then failed only on the rows of ``signoff/pending`` that named P18's misses, since the
command fails a row with nothing failing under it::

    FAIL  slack        36 of 37 items passed, 142 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row tia_channel:slack:setup/func/slow_1p08V_125C: remove the row
    FAIL  clocks       13 of 15 items passed, 187 s
            fail pending/slew/func/typ_1p20V_25C: nothing fails under the pending row tia_channel:clocks:slew/func/typ_1p20V_25C: remove the row
    SIGNOFF FAIL tia_channel (not signed off): 26 passed; failed: slack, clocks

Every other check passed: setup +0.047 ns at slow, hold +0.047 ns at fast, DRC with the kit's extra
rules (1,270 s), LVS, IR drop, bench 16 of 16, coverage, 30 of 30 and 19 of 20 mutants (survivor 108,
control, ``u_edge_fifo.stream_enable_previous`` never reset), power 14.66 mW on the sustained workload at
typical (an estimate on typical Liberty), 12,990 synthesized cells. The rows were taken out (commit
3cb9694) and the partition's sign-off run was repeated with the same command on the same build, in the
same clone, from 07:10 while the tile's ran::

    PASS  drc          3 of 3 items passed, 1294 s
    SIGNOFF PASS tia_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures: setup +0.0466 ns, hold +0.0467 ns, IR drop 0.121% (VSS) and 0.095% (VDD), coverage 99.6%
of lines and 99.5% of branches, wire length 1.04 m. The tile's LVS had passed at 07:15, during this
run.

.. list-table::
   :header-rows: 1

   * - Figure (slow, own scripts)
     - Limit
     - P18
     - P19
   * - Routed setup, flow extraction at sign-off's scale
     - 0 ns
     - −0.119 ns
     - +0.047 ns
   * - Routed hold, fast
     - 0 ns
     - +0.059 ns
     - +0.047 ns
   * - Core insertion
     - 2.7 ns
     - 2.220 ns
     - 2.256 ns (0.990 fast)
   * - Core skew
     - 0.5 ns
     - 0.456 ns
     - 0.467 ns (``u_edge_fifo/g_buffer[1].entry[17]`` late against ``g_spare[6]`` early)
   * - Capture skew, insertion, data spread
     - 0.2, 2.7, 0.4 ns
     - 0.033, 0.764, 0.039 ns
     - 0.035, 0.769, 0.039 ns
   * - Balance buffers
     -
     - 574
     - 90 (87 subtree, 3 leaf)
   * - Cell area, routed
     -
     - 321,120 um2
     - 314,240 um2
   * - Utilization
     - 52% within 0.2 points
     - 52.87%
     - 52.28% (missed)

P19's cells cover 3,194 um2 more than a rebuild of release 2.0's partition (311,046 um2). The
placement's repair buffers account for 2,411 um2 of it (1,714 against 1,528), the rest for hold, wire
and rebuffering cells, while the clock balancing now takes 203 um2 less. The placement buffers come with
the repaired RTL: P18 had the same 1,714. At 52% that area needs a die of about 1,207,600 um2, over the
goal's maximum of 1,205,400 um2. The largest 2:3 outline within the goal, 1,829 sites by 349 rows
(898.08 by 1,341.90 um, core aspect 1.5027), gives 52.07% on P19's area. That outline is the next step,
with a new build of both levels, since the tile's outline follows from the partition's.

Tile
----

T17's flow ran in 1,088 s. Its setup ECO found +0.231 ns on sign-off's extraction and made no round. On
the flow's extraction at sign-off's scales the top reads setup +0.257 ns at slow and hold +0.125 ns at
fast. Flat timing across the hierarchy, with P19 in each instance, found no violation in either mode or
corner (P18's path had failed it in T16). The tile's own checks:

.. list-table::
   :header-rows: 1

   * - Figure (slow, own scripts)
     - Limit
     - T16
     - T17
   * - Core insertion
     - 5.1 ns
     - 4.062 ns (1.740 fast)
     - 4.150 ns (1.735 fast)
   * - Core skew across the tile
     - 0.8 ns
     - 0.679 ns
     - 0.675 ns, the top's ``g_spare[28]`` late against ``u_channel3/g_spare[6]`` early, common pin
       ``core_clock_trunk_root/X``
   * - Core skew within each partition
     - 0.5 ns
     - 0.456 ns
     - 0.467 ns
   * - Arrival at the partition pins
     - 2.0 ns
     - 1.813 to 1.848 ns
     - 1.842 to 1.857 ns
   * - Lane skew, insertion, data spread, all four instances
     - 0.2, 2.7, 0.4 ns
     - 0.033, 1.346, 0.062 ns
     - 0.035, 1.350, 0.062 ns
   * - Flat timing, setup and hold, both modes
     - 0 ns
     - −0.119 ns (the partition's path)
     - no violation

The floorplan check, scan shift through the 20 chains, the four-state simulations, the hand-off
comparison (``make handoff-compare``), the abstract pin check against release 1.1 and the four-phase
latency on the routed netlist (7 and 8 cycles, the four pins equal in every phase set) passed.

The tile's sign-off run (``-j 12``, from 07:07, 6,047 s) passed every check but one::

    PASS  lvs          11 of 11 items passed, 427 s
    PASS  drc          3 of 3 items passed, 6044 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail tia_channel: build/signoff/tia_channel/report.json says FAIL
    SIGNOFF FAIL tia_tile (not signed off): 28 passed; failed: levels

Its levels check read the partition's report while the partition's repeated run was under way, and
found the first run's FAIL. The other figures: setup +0.257 ns and hold +0.125 ns on the partition's
timing views, bench 20 of 20, mutant survivors 10 and 31 (all) and 98 and 104 (control), power
76.37 mW at typical (an estimate), 6,154 synthesized cells of the top. The tile's sign-off run was
started again at 09:11 with the same command on the same build (``-j 14``).

The latency targets on the RTL and with the SDF of both routed levels ran afterwards on the same build
(``make tia_tile-latency-rtl``, ``make tia_tile-latency-sdf``). The release rule took the slow corner's
insertions, C = 3.649 ns to the read register and F = 1.293 ns to the FIFO entries (T14: 3.452 and
1.303 ns)::

    latency rtl: PASS (6 sets, four pins identical in each, 7 and 8 cycles, ...)
    latency sdf_slow: PASS (6 sets, four pins identical in each, 7 and 8 cycles, ...)
    latency sdf_fast: PASS (6 sets, four pins identical in each, 7 and 8 cycles, ...)

Outline trial
-------------

While the tile's sign-off ran, the partition was built once more in a scratch folder (4 threads) with
the largest 2:3 outline within the goal, ``DIE_AREA = 0 0 898.08 1341.90`` and ``CORE_AREA = 10.08 11.34
888.00 1330.56`` (1,829 sites by 349 rows), and the scripts of commit f714984. Its first routing stopped
in the setup ECO: the second round tried nine pin swaps, took them back and changed no cell, and the
step then failed with ``Design has unrouted nets``. Commit f714984 routes again after such a round, and
the rerun finished.

.. list-table::
   :header-rows: 1

   * - Figure (slow, own scripts)
     - Limit
     - P19
     - Outline trial
   * - Utilization
     - 52% within 0.2 points
     - 52.28%
     - 51.90% (cells 312,278 um2)
   * - Core aspect
     - 1.5 within 0.003
     - 1.5000
     - 1.5027
   * - Core skew
     - 0.5 ns
     - 0.467 ns
     - 0.508 ns (``u_jitter_hist/newer_count[21]`` late against ``g_spare[4]`` early)
   * - Routed setup, flow extraction at sign-off's scale
     - 0 ns
     - +0.047 ns
     - −0.082 ns at ``u_interval_calc/period_excess[23]``; the ECO went from −0.114 to −0.064 in one
       round and found no further resize
   * - Routed hold, fast
     - 0 ns
     - +0.047 ns
     - +0.053 ns

The larger outline meets the utilization target, and the new placement moves the worst path to the
period excess's subtraction, the twin of the jitter offset's, where resizing alone stalls. The skew
comes within 8 ps of its limit. The next build of both levels needs that outline, a setup repair of the
interval calculation that goes beyond resizing, and more skew margin in the balancing. No tile was built
on this partition.

A second trial on the larger outline (scratch build, 6 threads) also narrowed the balancing band to
0.15 ns and returned each interval-calculation cell placed north of the strips to the mean place of
its neighbours south of them (698 of 704 cells), in place of the rows around the module's mean height.
The tree took 67 subtree buffers and 14 leaf nets, with sinks within 2.146 to 2.378 ns, but the repair
after the tree ended at −1.468 ns and the repair after global routing was at −2.8 ns on
``u_interval_calc/jitter_offset`` when the trial was stopped. Drawn to their neighbours, the returned
cells lie no closer to the configuration registers and the histogram datapath, which also drive the
subtractions. Neither change was kept.

Not run
-------

No release run, no layout of both levels with the larger outline.
