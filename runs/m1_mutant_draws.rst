M1 and M2: further mutant draws
===============================

The sign-off command draws its mutants from the RTL's own text, so every run of one commit draws the
same 30 and 20. Draws with ``--seed 2`` and ``--seed 3`` show how much of that margin belongs to the
draw. M1 ran them on the benches of release 1.1 (commit ae2a75b's benches, run at 458894f) and M2 on
the benches after the additions below (run on the working tree that became 0ecc57b). Both used
``signoff run CONFIG --only design,bench,coverage,mutants``, 3 or 4 threads, each with its own
``--out``. The RTL is release 1.1's in every run.

M1: the release 1.1 benches
---------------------------

The partition passed both bars at both seeds. The revision 1 tile missed them::

  seed 2  FAIL  all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
                control: 65 % (at least 70), 13 of 20 caught (3 others proved equivalent, 1 set aside)
  seed 3  FAIL  all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

Most survivors were in logic that is placed four times, and mutants are drawn per instance. The tile
bench read back the histograms of one or two partitions, cleared ``RECORD_COUNT`` on none, and put
dense words and long overflows on only some pins. Survivors also showed that no run read the last bin
and then wrapped ``ADDR`` to 0, read one bin twice, turned ``HIST_EN`` off and on between two runs of
edges, or set ``STREAM_EN`` again after a core reset.

What the benches gained
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - Added
     - Mutants it catches (M1 numbers)
   * - ``tia_tile/test=histogram``, ``skew``, ``backpressure``, ``resets``
     - Whole histograms read with bins 255 and then 0, and the fullest bin read twice
     - seed 2: 106, 108 (a clear that stops short), 112; seed 3: 2 (a read that clears)
   * - ``tia_tile/test=workload``
     - On every partition, a ``CONTROL`` write leaves ``RECORD_COUNT``, and a write to it clears it
     - seed 2: 110
   * - ``tia_tile/test=phases``
     - Words with two to four transitions on adjacent indices, at every place in the word, on every
       pin
     - seed 3: 6
   * - ``tia_tile/test=burst``
     - A 30-word overflow on pins 0, 1 and 3
     - none drawn; a record queue fault put in by hand on a copy of the RTL was caught
   * - ``tia_tile/test=resets``
     - ``STREAM_EN`` off across the first start after a core reset and on again before any record, so
       that each pin sends the marker of time 0
     - seed 2: 2
   * - ``tia_tile/test=histogram``
     - A measurement block: ``HIST_EN`` off and on between two runs of edges, then 4,100 equal
       periods on every pin, with exact bins and bin 255 empty
     - seed 2: 26 (increment carry); seed 3: 109 (``HIST_EN`` not read)
   * - ``tia_tile_rev1/test=histogram``, ``test=restart``
     - The measurement procedure of "Interface" (Time base and release) around that block, without
       and with a restart inside it; a restart before the release (DR-15, DR-22)
     - faults put in by hand on a copy of the patched RTL: a flag that never clears, a flag not set
       before or after the release, a release counted from the restart
   * - ``tia_channel/test=backpressure``
     - A restart while the edge FIFO is full: the marker that finds no room leaves ``STREAM_DROPS``
       as it was
     - seed 3: 99 (a marker taken as a record)

The tile bench's simulated time grew by 21% (release 1.0 bench) and 26% (revision 1), most of it the
4,100-period block, which the increment's carry into bit 12 needs. The partition bench's time did not
change measurably.

M2: the benches after the additions
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Seed
     - M1 all, control
     - M2 all, control
   * - ``tia_channel``
     - 1
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - ``tia_channel``
     - 2
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - ``tia_channel``
     - 3
     - 28 of 30, 16 of 20
     - 28 of 30, 17 of 20
   * - ``tia_tile`` (release 1.0 RTL)
     - 1
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - ``tia_tile`` (release 1.0 RTL)
     - 2
     - not run
     - 27 of 30, 16 of 20
   * - ``tia_tile`` (release 1.0 RTL)
     - 3
     - not run
     - 26 of 30, 18 of 20
   * - ``tia_tile_rev1``
     - 1
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - ``tia_tile_rev1``
     - 2
     - 25 of 30, 13 of 20
     - 27 of 30, 17 of 20
   * - ``tia_tile_rev1``
     - 3
     - 24 of 30, 18 of 20
     - 26 of 30, 19 of 20

Seed 1 is the command's own draw, which ``make signoff`` and CI run; its seed-1 figures in M1 come from
the CI dry run of ce1b537. Coverage stayed at 99.61% and 99.45% (partition), 99.24% and 98.97% (tile)
and 99.24% and 98.98% (revision 1) of lines and branches. Seed 3 on revision 1 meets its bar of 26 with
nothing to spare.

Survivors
---------

These survivors of M2 change nothing that a port shows in specified operation:

- Flops without a reset that take their reset value through their own logic at the first core edge
  of any reset (``time_base.sync_previous``, ``interval_calc.bin_valid`` and ``period_valid``,
  ``edge_stamper.edge_marked`` and ``marker_valid``, ``channel_csr.jitter_start``,
  ``edge_fifo.stream_enable_previous``, ``stream_merge`` slot 1's ready, ``lane_capture.write_lap``).
  A core reset always spans two or more core edges.
- The forwarded clock mux. Inverted at its functional input, the capture takes the same word at the
  falling edge (3.76 ns), after the data is valid. Its other input is used only with ``test_mode`` at
  1, which has no functional behaviour.
- A reset synchronizer's ``test_mode`` term, which changes only the synchronizer's own stages.
- A partition register decode that routes unused offsets 0x15 to 0x17 or 0x1D to 0x1F to a histogram,
  which then answers as an unused address does, only later.
- The queue-drop counter's enable stuck at 1, which clocks the counter only when its next value equals
  its present one.
- A histogram's request kind bits taken without a request, since the partition bus holds the address
  and write until the acknowledge.
- Record queue slot 13's first-arrival write on channel 0, and slot 12's wrap compare, which is
  equivalent.

Two stay open and have no test: ``edge_stamper``'s carry into one byte on channel 1, which needs
restarts that step that byte by exactly one, and the lane reset synchronizer's first stage on channel
2, which releases the lane one forwarded edge early. The specification does not give the lane reset's
release in forwarded edges, and the bench allows one word of slack there. With the release 1.0 RTL,
the release countdown's bits 11 and 12 stay open, since only revision 1's bench starts with a
``RELEASE_COUNT`` that long.

Not run
-------

M1 did not draw seeds 2 and 3 on the release 1.0 tile RTL. The draws run on the RTL only. The
extended benches passed the gate-level check on the rebuilt layouts of R3 (ECO record), and were not
run on gates before that.

M3: revision 2 RTL
------------------

The RTL of revision 2 (revision 1 folded in, spare wrappers, revision ties) with the benches of commit
57a9142, which add carry restarts at the counts where the carry stops in bytes 0 to 2
(``tia_tile/test=wrap``) and the lane reset's release at its exact forwarded edge on every lane
(``tia_tile/test=resets``). Each run is ``signoff run ... --only design,bench,coverage,mutants`` with
the seed named, at 4 threads, each with its own output folder. These runs still carried mutant and
coverage exclusions for the spare wrappers, which the command failed because they match nothing (the
wrappers hold kit cells only); the exclusions were removed in that commit, and the figures below do
not depend on them.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - All
     - Control
     - Survivors, as the run's mutants.csv names them
   * - Partition, default
     - 29 of 30
     - 19 of 20
     - ``u_edge_stamper.marker_valid`` never reset; ``u_edge_fifo.stream_enable_previous`` never reset
   * - Tile, default
     - 28 of 30
     - 19 of 20
     - ``u_channel2.u_interval_calc.period_valid`` never reset; record_queue.v:68 ``position >=
       SLOTS`` stuck at 0 in ``u_channel3`` slot 12; ``u_channel3.u_channel_csr.jitter_start`` never
       reset
   * - Tile, seed 2
     - 28 of 30
     - 18 of 20
     - record_queue.v:71 ``k < accepted`` stuck at 1 in ``u_channel0`` slot 13;
       ``u_stream_merge.g_slot[1].ready`` never reset; ``u_channel1.u_jitter_hist.csr_req`` inverted
       in the logic of ``pending_zero``; channel_csr.v:68 decode stuck at 1 for ``jitter_select`` in
       ``u_channel1``
   * - Tile, seed 3
     - 27 of 30
     - 19 of 20
     - ``u_time_base.sync_previous``, ``u_channel1.u_interval_calc.bin_valid`` and
       ``u_channel2.u_edge_stamper.edge_marked`` never reset; the forwarded clock mux of
       ``u_channel3`` with its functional input stuck at 1
   * - Partition, seed 2
     - 29 of 30
     - 19 of 20
     - the forwarded clock mux's functional input inverted; lane_fifo.v:108 ``word_active`` stuck at 1
       in the logic of ``lap_known``
   * - Partition, seed 3
     - 28 of 30
     - 17 of 20
     - ``u_lane_capture.write_lap`` and ``u_edge_fifo.stream_enable_previous`` never reset;
       ``u_fwd_reset_sync.test_mode`` stuck at 0; channel_csr.v:67 decode stuck at 1 for
       ``period_select``; channel_csr.v:162 ``write_queue_drops`` stuck at 1

Every draw meets both bars. The two survivors that M2 left without a test are caught: ``edge_stamper``'s
carry into a byte of the time base (seed 2's mutant on ``u_channel1``, which survived a seed 2 run with
the benches before these tests, 27 of 30 and 17 of 20) by ``tia_tile/test=wrap``, and the lane reset
released one forwarded edge early (seed 3's ``u_channel2.u_fwd_reset_sync.stage1``) by
``tia_tile/test=resets``. Scratch copies of the RTL with the carry stuck at 1 in each of bytes 0 to 4
on channel 1, and with the lane reset's first stage released on channel 2, each failed the tile
bench. Seed 3's tile draw was not run with the benches before these tests.

The survivors above fall in the groups of M2's list (flops without a reset that take their value in a
reset's first edge, the forwarded clock mux, a synchronizer's ``test_mode`` term, decodes of unused
offsets, the queue-drop counter's enable, a histogram's request taken without a request, record queue
slot 13's first arrival and slot 12's wrap compare), except ``lap_known`` held by ``word_active``
stuck at 1 in the partition's seed 3 draw.

That mutant (lane_fifo.v:108) makes the lap check reload ``lap_known`` and ``expected_lap`` in every
cycle, not only while ``word_active`` is high. From reset to the release both versions hold
``lap_known`` at 0, since ``word_valid`` is 0 while ``word_active`` is low, and the first active cycle
reloads ``expected_lap`` before any compare uses it. The two differ only once ``word_active`` falls
without a core reset, that is when ``read_release`` falls. The tile holds ``read_release`` high until
the next core reset, which also resets both flops, so no input within the specified use tells the
mutant from the design. The partition's port table now states that use. This is an analysis by reading
the RTL, not a proof by a tool, and no test was added for it.
Coverage is 99.61% and 99.45% (partition), 99.24% and 98.98% (tile) of lines and branches.
