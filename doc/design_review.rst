Design review
=============

The plan was reviewed against the requirements before design work began, and again later. Each row is a
case that failed on the plan as it then stood, with the fix that the specification now carries and the
test or run that covers it. Bench runs are named as ``bench/run`` (for example
``tia_tile/test=wrap``).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At one edge per pin per cycle every stream slot is used, so a full marker added at each wrap of
       the 23-bit count could never drain and the queue overflowed after a few wraps.
     - serious
     - The marker waits in a one-entry register and goes out in a free dispatch slot. A receiver advances
       the high time bits when a pin's low count falls.
     - ``tia_tile/test=wrap``, ``tia_channel/test=wrap``
   * - DR-2
     - Reading each crossing entry near the middle of its window put the first record at cycle 11, and
       corner drift of about 1.7 ns could move the read onto word k − 8.
     - serious
     - The entry-to-read path is bounded at 3.0 ns, and the read comes at the first core edge at least
       4.7 ns after the latest lane's write. A lap bit flags a stale read.
     - ``tia_tile/test=phases``, ``tia_channel/test=latency``, the four-phase latency runs on the RTL,
       the routed netlist and the routed netlist with SDF (``make tia_tile-latency-rtl``, ``-netlist``,
       ``-sdf``), the 3.0 ns bound in the partition's constraints
   * - DR-3
     - A register read of a bin hit every cycle met a write of that bin at the same edge, and a clear was
       overwritten one cycle later by a hit that had read the old value.
     - serious
     - Register operations travel down the update pipeline and are forwarded like writes.
     - ``tia_channel/test=histogram``, ``tia_tile/test=histogram``
   * - DR-4
     - A rise at sample 2 after a bubble at sample 31 of the previous word gave three records, because a
       33-sample compare could not filter a boundary sample from both sides.
     - serious
     - The encoder compares 35 samples.
     - ``tia_channel/test=bubbles``
   * - DR-5
     - A burst pattern allowed by an average rate alone backed up 30 records, all in the record queue.
     - serious
     - The traffic envelope is a leaky bucket of depth 8 x (``TRANSITIONS`` − 1), and the record queue
       is sized to it. Overflow drops are counted and flagged.
     - ``tia_tile/test=burst``, ``tia_channel/test=burst``
   * - DR-6
     - A lane reset in mid-traffic made the free-running reader replay stale entries as false edges, and
       a release at 7 of 8 word phases set a false lane error.
     - serious
     - Entries carry a valid bit cleared by the reset. Writes wait for the first marked word, and an
       invalid entry reads as no data.
     - ``tia_channel/test=resets``, ``tia_tile/test=resets``
   * - DR-7
     - In shift mode the registered copies of the core reset carry scan data, so a 0 shifted through a
       partition's reset register reset its flops mid-shift.
     - serious
     - ``test_mode`` holds each reset tree inactive at its root, after the last register that carries it.
     - Scan shift simulation through every chain with the reset pins held active
       (``make tia_channel-scan-sim``, ``make tia_tile-scan-sim``)
   * - DR-8
     - A gated and balanced forwarded-clock tree reaches the capture flops at about 1.36 ns at slow, and
       hold then fails on all 33 lane bits.
     - serious
     - The capture flops hang on their own ungated branch off the test mux, and the lane bits get
       matched delay.
     - Lane report at both corners for all four instances (``make tia_tile-lanes``, run T9: capture
       flops at 0.942 ns slow, skew 0.021 ns, lane hold +0.227 ns slow) and the partition's hold at slow
       and fast (runs P5 to P11)
   * - DR-9
     - The lane tile pins fell inside the partition abstracts, and no row was near enough for the buffer
       that each tile port needs.
     - serious
     - A strip about 30 um tall along the tile's south edge holds the lane port buffers.
     - Tile floorplan check (``make tia_tile-check-floorplan``: 140 of 140 lane ports buffered in the
       south strip) and sign-off's electrical check at the tile (run T9)
   * - DR-10
     - The receiver's wrap rule counted a wrap twice when a marker arrived before the next record of an
       idle pin, so every later time was 2^23 cycles late.
     - serious
     - Markers are also sent at each half wrap and carry time-base bit 22. On a marker the receiver sets
       its previous low count to that bit followed by zeros.
     - ``tia_tile/test=wrap``, ``tia_channel/test=wrap``
   * - DR-11
     - A lane reset clears the entry valid bits asynchronously, so the valid bit that the core samples
       could go metastable and reach the encoder.
     - serious
     - The valid bit passes a second core flop before any logic uses it, and the word is delayed to
       match. The encoder stage moved to keep the latency at R + 4.
     - ``tia_channel/test=resets`` and ``tia_tile/test=resets``, lane resets in mid-traffic at eight
       release phases (function only, since simulation cannot show metastability)
   * - DR-12
     - The read side's lap started at the release and the write side's at the lane reset, so correct data
       could set the crossing error for about half of all start times.
     - moderate
     - The read side loads its expected lap from the first valid entry after the release and after every
       invalid entry. Each valid entry then takes the previous one's lap as reference, so a disturbance
       sets the flag once.
     - ``tia_channel/test=resets`` (stopped clock, marker cadence moved by 3 and 6 words),
       ``tia_tile/test=registers``
   * - DR-13
     - Register reads of a histogram at the full hit rate displaced hits into a short queue that never
       drained, so hits were lost.
     - serious
     - Period and jitter hits come from rising edges only, which leaves every second slot free.
       Register operations take a hit's slot and the displaced hit is held for one cycle; the bound on
       an operation's wait is in the section below.
     - ``tia_channel/test=histogram``, which reads and takes all 256 bins while hits alternate between
       two bins every cycle
   * - DR-14
     - Nothing said what happens when the edge FIFO is full, and a long stall could lose the wrap markers
       and leave the receiver's high bits wrong.
     - serious
     - Dispatch never waits for the edge FIFO. A record that finds it full is dropped from the stream
       only, counted and flagged, and a full marker is written before the next record.
     - ``tia_channel/test=backpressure``, ``tia_tile/test=backpressure``, ``tia_channel/test=latency``
       (marker owed when ``STREAM_EN`` returns)

Revision 1
----------

The change of revision 1 (``RESTARTED`` in ``TB_STATUS`` and ``REVISION`` in ``ID``) was reviewed by
reading, against the specification and the change alone, before its RTL was written. The cases worked
were the restart against the first start and ``RELEASE_COUNT``, the clearing write racing a restart,
each reset alone in mid-access, and an access in the first cycle after each reset ends. Revision 2
folds the change into the RTL and the tile bench, so its runs are named ``tia_tile/run``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - A period or skew interval taken across a restart is counted when the pin's next edge comes, which
       can be after software has seen and cleared ``RESTARTED``, so a wrong hit stays without notice.
     - serious
     - The histograms stay as released. "Interface" (Time base and release) gives the procedure:
       disable the histograms, clear the flag, enable and clear them, measure, and read ``TB_STATUS``
       last.
     - ``tia_tile/test=histogram`` (the procedure around 4,100 periods on every pin without a
       restart: ``TB_STATUS`` read last with ``RESTARTED`` 0, bins exact) and
       ``tia_tile/test=restart`` (the same procedure with a restart inside the measurement,
       ``RESTARTED`` read last as 1); ``tia_tile/test=histogram`` (the first interval after
       ``HIST_EN`` rises is not counted)
   * - DR-16
     - The flag does not show where a restart falls in the stream, whose restart marker has the
       format of a wrap or drop marker, so single intervals cannot be discarded.
     - moderate
     - The specification states that the flag covers a block of results, which is discarded whole.
     - Not covered by a test (a statement of what the flag means). ``tia_tile/test=restart``
       checks the stream across restarts.
   * - DR-17
     - A core reset clears the flag but not the histogram bins, so a hit taken across a restart can
       outlive the only sign of it.
     - moderate
     - The specification makes the histograms invalid after a core reset.
     - ``tia_tile/test=restart`` (core reset in mid-traffic clears the flag); the bins' behaviour
       is release 1.0's (``tia_tile/test=resets``)
   * - DR-18
     - "A restart in the same cycle as the clearing write" named no edge that the ports show, so a
       design in which the clear wins could not be told from one in which the restart wins.
     - moderate
     - A write takes effect at its core edge and a read returns the values from just before it, so a
       ``TB_NOW_LOW`` read with the same port timing finds the write's edge.
     - ``tia_tile/test=restart`` (restart one edge before, at and after the write's edge, in two
       phase windows of ``cfg_clk`` against ``core_clk``)
   * - DR-19
     - A rise of ``tb_sync`` near the end of a core reset was not defined, and with a second rise it
       decides whether ``RESTARTED`` is set.
     - moderate
     - ``tb_sync`` must stay low for six core cycles after ``core_rst_n`` rises.
     - ``tia_tile/test=restart`` (a level held high from before the reset's end starts nothing,
       first start after a core reset leaves the flag clear), ``tia_tile/test=resets``
   * - DR-20
     - A driver for revision 1 on a release 1.0 tile reads bit 2 as 0 and takes mixed data as good.
     - moderate
     - The specification tells software to check ``REVISION`` first.
     - ``tia_tile/test=registers`` and ``test=restart`` (``ID`` reads 0x71A0_02TT from revision 2 on)
   * - DR-21
     - ``ID`` bits 31:16 were not named, and a 1.0 driver that compares the whole word rejects
       revision 1.
     - minor
     - Bits 31:16 are named as the tile's identity, by which software finds the tile.
     - ``tia_tile/test=registers``, ``tia_tile/test=resets``
   * - DR-22
     - A restart before the release was not described.
     - minor
     - The specification states that it sets the flag too.
     - ``tia_tile/test=restart`` (after a core reset, a first start with ``RELEASE_COUNT``
       0x100 and a restart 96 cycles later: ``RESTARTED`` set while ``RELEASED`` is 0, the release
       ``RELEASE_COUNT`` cycles after the first start, the stream on the restarted count)

Base-layer revision 2
---------------------

Revision 2 adds spare cell groups, spare flop pairs and revision ties on new base layers. The plan of
the change was reviewed against the requirements and the built design's plan (RV2-1 to RV2-5, with
three lesser points taken into the plan), and the change itself (its RTL, its placement and
protection in the flow, and the outline) was then reviewed by reading against the specification and
the plan alone, before it was built (RV2-6 to RV2-10).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV2-1
     - A spare gate with an open output and tied inputs is removed by synthesis, a spare flop that is
       dont_touch from the start can be neither stitched nor clocked, and a kit scan flop in the RTL
       is outside the scan swap's list.
     - serious
     - Keep attributes in the spare wrapper. The spare flop is the design's usual flop, swapped like
       the others. Gates, ties and diodes are dont_touch from the floorplan on, each flop again once
       it is stitched and on the tree.
     - Spare counts after synthesis and placement in the floorplan checks
       (``make tia_channel-check-floorplan``, ``make tia_tile-check-floorplan``), and scan shift
       through every chain (``make tia_channel-scan-sim``, ``make tia_tile-scan-sim``)
   * - RV2-2
     - One tie cell driving a group's 20 tied inputs breaks the fanout limit of 8, or tie repair
       replaces it with 20 tie cells a group, about 310 um2, which breaks the area budget.
     - serious
     - Three tie-low cells a group, at most 7 loads each.
     - The electrical check of the sign-off command at both levels, and the floorplan checks' group
       cell lists and tie loads
   * - RV2-3
     - At a 150 um pitch the partition needs about 38 groups (7,000 um2), and at 52% and 2:3 its die
       comes to about 1,205,600 um2, over the goal's maximum before any growth of the logic.
     - serious
     - Groups on cells of at most 250 um a side, 21 in the partition (4,059 um2 after the scan swap).
       The die is 1,200,455 um2, checked against the goal from the first placement on.
     - The sign-off goal ``die_area_um2`` and ``make tia_channel-area``; the floorplan check holds the
       die to the goal
   * - RV2-4
     - A metal fix to the histogram update, whose logic sits between the two histogram strips, found
       its nearest group 370 to 450 um away, about 0.8 mm of new wire on a one-cycle path.
     - serious
     - Groups in the histogram channel too, and over every region that holds logic, the tile's south
       strip included.
     - The floorplan checks' largest distance from a logic cell to a group
   * - RV2-5
     - A metal-only change routes new nets of up to a few hundred um, and its antenna repair inserts
       diodes, which changes the base layers.
     - serious
     - One antenna diode in every group. A metal-only change's antenna repair may only connect these
       diodes or move wires between layers.
     - Open until the next metal-only change, whose frozen check keeps the base layers. Until then
       the floorplan checks hold a diode in every group.
   * - RV2-6
     - The flow's floorplan step removes dead logic before the hook that was to protect the spares,
       so every spare cell with an open output, the spare flops and the ties that feed only them
       would be removed (276 of 318 spare cells in the partition, 401 of 469 in the top).
     - serious
     - Every spare cell and revision tie is dont_touch before the floorplan step's first command. The
       scan swap replaces a spare flop and makes the new one dont_touch again.
     - The floorplan step stops when a spare cell is missing after its repairs
       (``flow/tia_channel/floorplan_finish.tcl``; in the top the group placement stops when the groups
       found differ from its grid), and the
       floorplan checks count the spares after synthesis and placement (P15, T13, and release
       2.0's P16 and T14)
   * - RV2-7
     - Moving the protection into the footprint hook would switch off the flow's pin placement and
       load the kit's I/O views at every stage.
     - none
     - No change. Both levels have placed their own pins in that hook since release 1.0, with the
       I/O views switched off, and the protection is in the pre-floorplan hook.
     - ``make handoff-pins`` (every pin keeps its edge and order against release 1.1)
   * - RV2-8
     - Making the spare flops dont_touch only after the tree leaves them to the placement's and the
       tree's repairs, which may size a flop one site wider than its fixed place in the group.
     - minor
     - Spare flops are dont_touch from the floorplan on, except while the scan swap, the stitch and
       the tree connect them.
     - The floorplan checks' group cell lists after placement and after routing
   * - RV2-9
     - The unused tie cell of each revision bit has no net, so global placement may put it anywhere,
       in the tile at the die centre, more than 500 um from the strip.
     - minor
     - The 16 revision ties are placed as 8 abutted pairs beside the register port, fixed before
       global placement.
     - ``make tia_tile-check-floorplan`` (each pair abutted)
   * - RV2-10
     - The specification, the model and the bench still gave ``ID`` as 0x71A0_01TT, and mutants inside
       the spare wrappers can only be equivalent.
     - minor
     - The specification and the model give 0x71A0_02TT and the tile bench reads it. The sign-off
       command counts no coverage point and draws no mutant in the three wrappers, which hold kit
       cells only, so neither needs an exclusion (an exclusion that matches nothing fails the check).
       The revision wires in ``tile_csr`` and ``tia_tile`` are held to lines and branches, not
       toggles.
     - ``tia_tile/test=registers``, the sign-off command's coverage and mutant checks

Marker order and histogram access
---------------------------------

The repair of the marker order, of the owed marker's time and of histogram register access changed
the plan's stamping, edge FIFO and histogram sections. The changed plan and interface were reviewed
against the requirements alone, by working cases through them, before the layout was rebuilt. The
first version of the change put every start marker into a record's dispatch cycle, which RV3-1 and
RV3-2 show to be wrong.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV3-1
     - A pin with one transition in every word from before the release. Its start marker took the
       dispatch cycle of the first record, and with no free cycle after it every record of that pin
       stayed one cycle late, so the four pins' latencies differed and the skew unit paired edges one
       word apart. Each later restart added a cycle, past 10 cycles after two restarts.
     - serious
     - The stamper offers a start or restart marker one cycle ahead of its word's records, and the
       marker takes that cycle when it is free, as it always is for the first word after the
       release. Only a restart on a pin that had a record in the cycle before costs a cycle, and the
       interface states it.
     - ``tia_channel/test=start_marker``, ``tia_channel/test=latency``, ``tia_tile/test=phases``
       (FIGURE ``latency_spread_cycles`` 0), ``tia_tile/test=full_rate``
   * - RV3-2
     - A burst of eight words of three edges whose first word is a restart word, after an idle pin,
       lost one record to the full queue, inside the customer's burst envelope.
     - moderate
     - The same fix: after an idle pin the marker takes a free cycle. A marker that waits counts as a
       record against the envelope and the queue's depth, which the plan states.
     - ``tia_channel/test=start_marker`` (backlog with restarts), ``tia_tile/test=burst``,
       ``tia_tile/test=full_rate``
   * - RV3-3
     - The sentence that the first word read after the release creates a marker had been dropped,
       while the rule of successive counts gives no marker for a first word that follows the
       running time base.
     - moderate
     - The interface states that the first word after the release creates a start marker.
     - ``tia_channel/test=start_marker``, ``tia_tile/test=full_rate`` (first start)
   * - RV3-4
     - The table of meeting requests still said that a hit and an operation in one cycle let the hit
       enter first, and that a newer marker replaces an older one.
     - moderate
     - Both rows refer to the sections that state the new outcomes.
     - ``tia_channel/test=histogram_access``, ``tia_channel/test=start_marker``
   * - RV3-5
     - What happens to a wrap that comes while a start marker waits, whether a restart clears it,
       and a restart in the cycle in which the earlier marker leaves, were unstated.
     - minor
     - The interface states all three. Since the change below, a start marker waits in the queue and a
       wrap marker in the marker register with its own time, dispatched after the queue empties.
     - ``tia_channel/test=start_marker`` (half wrap while a marker waits, wraps in the cycle in which
       a restart marker is offered), ``tia_tile/test=full_rate``
   * - RV3-6
     - Beyond the envelope, hits on alternating bins in every cycle keep a displaced hit held, so a
       second operation waits, and the register port with it, until such a cycle ends.
     - moderate
     - First stated as a limitation. The unit now bounds the wait (section below).
     - ``tia_channel/test=histogram_access`` (a take that waits on alternating bins)
   * - RV3-7
     - The entry cycle of an operation and the arrival of a hit were given against internal events, so
       a bench could not tell which hits a read includes.
     - minor
     - The interface gives both at the partition ports (c + 3 and d + 3).
     - ``tia_channel/test=histogram_access`` and ``tia_channel/test=powerup`` (each operation's
       acknowledge cycle and count at that entry cycle)
   * - RV3-8
     - The saturation of an update of two was not stated.
     - minor
     - The plan states it. The carry chain saturates on bits 31:1 for an update of two.
     - ``tia_channel/test=powerup`` (updates of two on bins at their power-up counts, which the
       sign-off command's mutant check starts at all ones). A bin at 0xFFFF_FFFE cannot be reached
       from the ports, so that case has no test.

Restart pairs and histogram access bound
----------------------------------------

Two faults remained after that repair. A restart whose marker came while an earlier start marker still
waited replaced it, and the records between them were dropped, because the queue kept one start marker
beside it. A histogram register operation waited without bound while every cycle brought a hit on a bin
other than the held one. Start markers now wait as items of the record queue, in four banks of places,
and an operation waits a bounded time and then enters, dropping a hit only beyond the traffic envelope.
The changed plan and interface were reviewed against the requirements alone, with the queue and the
histogram unit simulated against the reference model at ``TRANSITIONS`` 1, 2 and 3. The first version
of the change waited one cycle, which RV4-1 and RV4-2 show to be too little.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV4-1
     - A burst of words of three edges, then two lane resets eight words apart. Invalid words give no
       boundary transition, so three rising records of the pin are dispatched in consecutive cycles
       within the envelope. With a wait of one cycle, a clear of ``CLEAR_ALL`` that entered on the
       first hit waited on the second and was forced in on the third, whose hit was lost without a
       flag or a count.
     - moderate
     - An operation waits three cycles. Each further record of such a run comes from a marked word at
       least eight words later and the queue holds at most 16 items, so a run within the envelope is
       at most four hits long. The interface states the run length and the bound, and that a clear of
       ``CLEAR_ALL`` can wait a cycle when hits come every other cycle.
     - ``tia_channel/test=histogram_access`` (a burst at the envelope, then two lane resets, with a
       clear of ``CLEAR_ALL`` that waits three cycles through a run of three hits; none dropped)
   * - RV4-2
     - During ``CLEAR_ALL``, one hit on bin 5 and then a hit on bin 7 in every cycle. A forced clear
       dropped a hit on bin 7 although the interface promised that a run on one bin counts exactly.
     - minor
     - In a forced entry a hit on the held bin joins the held hit, which is then issued as an update
       of two. Only a hit on another bin is dropped.
     - ``tia_channel/test=histogram_access`` (a forced clear meets the second hit of a run on one bin,
       which joins the held hit)
   * - RV4-3
     - With ``TRANSITIONS`` 1 the reference model gave the record queue a depth of 1 and dropped a
       record at a restart that the design keeps.
     - minor
     - The model's depth is 2 with ``TRANSITIONS`` 1, as the plan states.
     - None: the partition is built and simulated with ``TRANSITIONS`` 3 only.
   * - RV4-4
     - The review rows DR-13, RV3-5 and RV3-6 and a comment in the case generator still described the
       removed behaviour.
     - minor
     - Rewritten to the new behaviour.
     - Reading of the documents

