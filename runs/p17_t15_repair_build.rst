P17 to T16: builds of the marker and histogram repair
=====================================================

P17 and T15 are the partition and the tile of ``make signoff`` of commit 7dfa51f, in a fresh clone with
an empty build folder and an empty home folder, at 8 flow threads (``SIGNOFF_CORES=8``,
``CHANNEL_SIGNOFF_CORES=6``, ``TILE_SIGNOFF_CORES=12``). The commit carries the repaired marker order,
owed-marker time and histogram access, the skew measure with common-path pessimism removed, and the
tile tree that shares the trunk root between the top and the partitions.

The first start of the run, on commit 62b2e2c, built P17 in 1,904 s and stopped in the tile's
placement::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output2348/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net2347

With P17's views the top's chain 18 ended on ``u_stream_merge/g_slot[1].slot_data[24]``, whose output
also drives the port buffer of ``stream_data[56]``, 2.3 mm from the ``scan_out18`` buffer, and the repair
cannot buffer a net with a dont_touch load. Commit 7dfa51f ends a top chain only on a flop that drives
no kept cell. The run was started again on 7dfa51f in the same clone, with the tile's build folder
removed. P17's inputs are the same in both commits, so its results were kept. The partition's
sign-off run of the second start found files of the stopped first one in its folder and did not
start, so it was run by hand with the same command.

Partition
---------

P17's synthesis has the area of the released RTL (503,811 um2 against 503,827). Its routed layout is
larger::

    FAIL  utilization_pct              53.24      52 +- 0.2

The extra 14,370 um2 are clock buffers. The partition's balancing delays every core leaf net that
arrives more than 0.2 ns before its first-round target, the latest functional sink. In a rebuild of
release 2.0's partition that target was 2.079 ns and 105 leaf nets were delayed. In P17 it is
2.305 ns (``u_edge_fifo/head_valid`` behind a sharpening buffer, then three register leaves of the
histogram channel at 2.22 to 2.23 ns, every other functional leaf at 2.125 ns or earlier), and 874
leaf nets were delayed: 872 balance buffers against 104. The die is at the goal's maximum for a 2:3
core, so the outline cannot grow. This stays open in ``signoff/pending``.

The sign-off run (``-j 6``, DRC with the kit's extra rules 1,252 s) ended::

    FAIL  slack        35 of 36 items passed, 107 s
          fail setup/func/slow_1p08V_125C: -0.31448 ns (at least 0), u_record_queue/dispatch_record$_DFF_PN0_/Q to u_edge_fifo/u_sram/u_macro/A_DIN[22]; 7 of 4845 endpoints miss, by 0.7667 ns in all
    SIGNOFF FAIL tia_channel (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The path runs from the dispatch register through the edge FIFO's new time tracking: the record's
fall of bit 22 selects an increment of the high bits, which synthesis built as a ripple from the
select (3.6 ns of NAND and NOR stages), and then through three hold delay cells (2.1 ns) to the SRAM's
data pin. Every other check passed, with hold +0.003 ns, power 16.29 mW (14.11 in P16, the clock
buffers), 13,013 synthesized cells and the bench's 16 items. The mutant check's only survivor is 108
(control, ``u_edge_fifo.stream_enable_previous`` never reset).

The fix (commit b76f600) takes the increment from the registers alone and lets the item only
select it, so the ripple starts at the clock edge. The partition bench passes on it (16 of 16).

The partition's own checks, on the skew measure with common-path pessimism removed:

.. list-table::
   :header-rows: 1

   * - Figure (slow)
     - Limit
     - P17
     - Verdict
   * - Core insertion
     - 2.7 ns
     - 2.251 ns
     - met
   * - Core skew
     - 0.5 ns
     - 0.482 ns (``u_period_hist/bin_address[4]`` against ``release_input``)
     - met
   * - Capture skew
     - 0.2 ns
     - 0.032 ns
     - met
   * - Data spread
     - 0.4 ns
     - 0.048 ns
     - met
   * - Utilization
     - 52% within 0.2 points
     - 53.24%
     - missed

Scan shift through the four chains, the four-state simulations and the floorplan check passed. Chain
0 ends on ``u_period_hist/bin_address[1]``, which the stitch swapped in because the chain's core part
held datapath registers only.

Tile
----

T15's flow ran in 1,142 s, and its setup ECO found +0.453 ns on sign-off's extraction and made no
round. On the flow's extraction at sign-off's scales the top reads setup +0.389 ns at slow and hold
+0.126 ns at fast. The tile's own checks on the flat tile with P17 in each instance:

.. list-table::
   :header-rows: 1

   * - Figure (slow)
     - Limit
     - T15
     - Verdict
   * - Core insertion
     - 5.1 ns
     - 4.068 ns (1.755 ns fast)
     - met
   * - Core skew across the tile
     - 0.8 ns
     - 0.692 ns, ``u_channel1/u_period_hist/bin_address[4]`` late against
       ``u_reg_port/u_sync_request/stage1`` early, common pin ``core_clock_trunk_root/X``
     - met
   * - Core skew within each partition
     - 0.5 ns
     - 0.482 ns
     - met
   * - Arrival at the partition pins
     - 2.0 ns
     - 1.798 to 1.842 ns
     - met
   * - Lane skew, all four instances
     - 0.2 ns
     - 0.032 ns
     - met
   * - Lane insertion, whole tree
     - 2.7 ns
     - 1.363 ns
     - met
   * - Lane data spread
     - 0.4 ns
     - 0.065 ns
     - met
   * - Flat timing, setup at slow
     - 0 ns
     - −0.315 ns in the partitions (the path above), none in the top
     - missed

Release 2.0's layout, measured the same way at the tree stage, reads 0.920 ns across the tile, 0.463 ns
in each partition and 0.035 ns in each lane, so the tile's earlier 0.563 ns (spread of nominal
arrivals) had hidden a miss. With the trunk shared, the top's latest sink falls from 4.127 to 4.026 ns.

Scan shift through the 20 chains, the four-state simulations, the floorplan check and the hand-off
comparisons (``make handoff-compare``, ``make handoff-pins``) passed. The tile's sign-off run was
stopped after the partition's had failed, so T15 has no sign-off verdict, and the netlist latency run
was stopped with it.

P18 and T16
-----------

P18 and T16 are ``make signoff`` of b76f600 in another fresh clone with an empty build folder and an
empty home folder, at the same thread counts, from 03:00 (partition 1,869 s, tile flow 1,155 s). The
edge FIFO's path is gone, and two other misses remain::

    FAIL  slack        35 of 36 items passed, 125 s
          fail setup/func/slow_1p08V_125C: -0.11876 ns (at least 0), u_channel_csr/jitter_config[5]$_DFF_PN0_/Q to u_interval_calc/jitter_offset[23]$_DFF_P_/D; 1 of 4845 endpoints miss, by 0.1188 ns in all
    FAIL  clocks       11 of 13 items passed, 149 s
          fail slew/func/typ_1p20V_25C: 225.35 ps (at most 150), u_channel_csr/record_count[16]$_DFF_PN0_/CLK; 4 of 2327 pins over
    SIGNOFF FAIL tia_channel (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

The setup path is the jitter offset's 24-bit subtraction, whose last XNOR (``sg13g2_xnor2_1``, 0.75 ns)
drives 64 fF to a placement buffer. The slow clock edges are at four flops of the record counter, behind
two balance buffers in series: the balancing's second round took the first round's buffer output for a
new leaf net and put a ``sg13g2_buf_4`` at the centroid of four sinks far apart, which drives 192 fF
(225 ps at typical). Neither this path nor the record counter's clock net changed in
the RTL; both follow from the new placement and tree. Every other check passed: hold +0.059 ns, DRC with
the kit's extra rules (1,184 s), LVS, IR drop 0.121%, bench 16 of 16, coverage 99.6% of lines and 99.5%
of branches, 30 of 30 and 19 of 20 mutants (survivor 108, control). The clock balancing's first-round
target was 2.277 ns and 576 leaf nets were delayed (574 balance buffers), so utilization reads 52.87%.

.. list-table::
   :header-rows: 1

   * - Figure (slow, own scripts)
     - Limit
     - P18
     - T16
   * - Partition utilization
     - 52% within 0.2 points
     - 52.87% (missed)
     -
   * - Core insertion
     - 5.1 ns (tile)
     - 2.220 ns
     - 4.062 ns (1.740 fast)
   * - Core skew, within a partition
     - 0.5 ns
     - 0.456 ns (``g_spare[20]`` against the edge FIFO SRAM's ``A_CLK``)
     - 0.456 ns in each copy
   * - Core skew, across the tile
     - 0.8 ns
     -
     - 0.679 ns (``u_channel0/g_spare[20]`` late against ``u_skew_unit/u_fall_hist/clear_index[1]``
       early, common pin ``core_clock_trunk_root/X``)
   * - Arrival at the partition pins
     - 2.0 ns
     -
     - 1.813 to 1.848 ns
   * - Lane skew, insertion, data spread
     - 0.2, 2.7, 0.4 ns
     - 0.033, 0.764 (capture), 0.039 ns
     - 0.033, 1.346, 0.062 ns in every instance
   * - Flat timing, setup
     - 0 ns
     -
     - −0.119 ns (the partition's path), none in the top (missed)

T16's setup ECO found +0.336 ns and made no round, and its flow extraction reads hold +0.104 ns at
fast. The tile's floorplan, scan shift (20 chains), four-state, hand-off comparison, abstract pin and
routed-netlist latency checks passed: 7 and 8 cycles in the four-phase run, the four pins equal in
every phase set. The tile's sign-off run (``-j 12``) had passed 27 checks when the records were
written, slack on the partition's timing views, LVS with the partition as a black box, IR drop, bench
(20 of 20), coverage and mutants among them, and its DRC was still running. Its mutant check names
survivor 31, ``position >= SLOTS`` stuck at 0 in slot 12 of ``u_channel3``'s record queue, which is
equal in function: a position of 16 or more wraps to 0 to 2, never to 12. Its levels check reads the
partition's failed verdict, so the run cannot end in a pass.

Not run
-------

No partition setup ECO, no rebuild of the partition's clock balancing, no tile sign-off verdict, no
latency run on the RTL or with SDF, no release run, no layout picture of T16.
