Cascara-TIA tile
================

The tile measures edge times on four tester pins. Each pin has a sampler outside the tile that slices
the pin at 4.256 GS/s and sends 32-sample words on its own forwarded 133 MHz clock. The tile moves each
word into the core clock domain, finds up to ``TRANSITIONS`` transitions in it, interpolates each to a
quarter sample (58.7 ps), and stamps it against a 48-bit time base. Edge records leave on one 128-bit
valid/ready stream. Period, jitter and skew histograms are read and cleared through a register port.
Ports, registers and record formats are specified in "Interface", and what the chip needs at hand-off
in "Integration notes".

The samplers and the core share one reference, so each forwarded clock is mesochronous with the core
and the crossing latency is fixed by design. The arrangement follows the detector readout described in
"Development of an FPGA Emulator for the RD53A Test Chip" (chapter 2, Architecture), which dropped clock
recovery for a forwarded clock and, with every clock from one source, handed data between domains at
computed, fixed points.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - What it is
     - Instances
     - SRAMs
   * - ``tia_channel``
     - Pin-channel partition, hardened once
     - ``u_channel0`` to ``u_channel3`` in ``tia_tile``
     - 3 (``u_edge_fifo``, ``u_period_hist``, ``u_jitter_hist``)
   * - ``tia_tile``
     - Tile top
     - one
     - 2 (``u_rise_hist``, ``u_fall_hist`` in ``u_skew_unit``)

All 14 SRAMs are ``RM_IHPSG13_2P_256x32_c2_bm_bist``, instantiated through the wrapper
``sram_2p_256x32``.

``TRANSITIONS`` (1 to 3) sets the encoder outputs, the number of interpolators, the record queue's
write ports, its depth and the burst rate. It is a parameter of ``tia_channel`` with its value set in
that module, since a hardened block takes no override.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - What it clocks
   * - ``core_clk``
     - Chip clock generator, tile north edge
     - 7.518 ns
     - Everything not listed below
   * - ``fwd_clk0`` to ``fwd_clk3`` (``fwd_clk`` in the partition)
     - Sampler I, south edge of partition I
     - 7.518 ns, mesochronous
     - Lane capture register and the write side of the crossing FIFO
   * - ``cfg_clk``
     - Chip controller, tile north edge
     - 30.30 ns, asynchronous
     - Register port front end (tile only)

Setup uncertainty is 0.225 ns and hold uncertainty 0.05 ns in every mode, with 5% OCV derates early
and late on cells and nets.

In mode ``func``, ``test_mode`` and ``scan_en`` are 0. In mode ``shift`` both are 1 and only
``core_clk`` runs, at 40 ns. A test clock mux (wrapper ``clock_mux``) at the root of each forwarded
clock tree (in the partition) and of the configuration clock tree (in the top) then selects
``core_clk``.

Each domain has its own active-low reset. Assertion is asynchronous and release goes through a
two-stage reset synchronizer (wrapper ``reset_sync``) in the domain. ``core_rst_n`` is synchronized once
in the top and sent to every partition as a registered reset, and each partition registers it once
more, so all four leave reset in the same cycle. ``fwd_rst_n`` is synchronized inside its partition.
In ``test_mode`` every reset tree is held inactive at its root, after the last register that carries
it, because those registers carry scan data during shift.

Crossing and release
--------------------

The crossing FIFO has 8 entries of 32 data bits, a valid bit, a lap bit and a lane error bit.

Write side (``fwd_clk``). The capture register takes ``lane_data`` and ``lane_marker`` at every
forwarded edge. At the next edge the captured word is written to the entry at the write pointer, with
the valid bit set and the write lap. A marked word is written to entry 0 whatever the pointer, and the
pointer then continues from 1. The write lap toggles with every write to entry 0, whether by a wrap of
the pointer or by a marked word. A marked word written while the pointer is not 0 sets the entry's lane
error bit. The lane reset asynchronously clears every valid bit and the write lap, and after it nothing
is written until the first marked word.

Read side (``core_clk``). The partition registers ``read_release`` and ``tb_count`` at its boundary.
If the port register first samples ``read_release`` high at core edge n, the read register loads
entry 0 at edge n + 1 and entry k mod 8 at edge n + 1 + k, with the ``tb_count`` value sampled at edge
n + k. Only the valid bit is reset by the lane reset, so only it can change while the core reads it.
It passes through a second core flop before any logic uses it, and the word and its other bits are
delayed by one cycle to match. An invalid entry reads as no data. The read side expects each valid
entry to carry the lap of the valid entry read just before it, toggled when the read pointer moved from
7 to 0. A valid entry whose lap differs sets ``CROSSING_ERROR``, and its own lap then becomes the
reference. A disturbance of the write side (a misplaced marker, a stopped forwarded clock) therefore
sets the flag where it shows, and the check is in step again after it. The first valid entry after
the release or after an invalid entry is not checked. A valid entry with the lane error bit sets
``LANE_ERROR``.

Release rule. The path from an entry to the read register is bounded at 3.0 ns. The read must come at
the first core edge that follows the latest lane's write of the entry by at least 4.7 ns at the flops,
which is the 3.0 ns bound plus 1.7 ns for the drift of core against forwarded insertion between the slow
and fast corners. The forwarded edges that launch one word on the four lanes must lie within one core
period of each other. Both times are taken at the flops with the slow corner's clock insertion, which the
timing models give. At the fast corner the core tree speeds up by up to 1.7 ns more than the forwarded
tree, so the read moves closer to the write but stays at least 3.0 ns after it. With the latest lane
launching the marked word w0 at time t at its pins, the entry is written at t + 2 periods plus the
forwarded insertion, so the first read (edge n + 1 above) is the first core edge whose arrival at the
read register is at or after that write plus 4.7 ns, and ``RELEASE_COUNT`` is chosen to put it there.
In RTL simulation, where insertion is zero, this is the first core edge at or after
t + 2 x 7.518 + 4.7 ns. The first read then
comes between 2.63 and 3.63 periods after the latest launch, and at most 4.63 after the earliest.

Transition encoder
------------------

The encoder works on the 35 samples e[-3] to e[31], where e[0] to e[31] are the word's samples and
e[-3] to e[-1] are samples 29 to 31 of the previous word. If the previous word was invalid, e[-3] to
e[-1] are copies of e[0], so no transition is found at the boundary. A three-sample majority filter
gives f[i] = maj(e[i-1], e[i], e[i+1]) for i = -2 to 30. A transition at position g (g = -1 to 30)
means f[g-1] differs from f[g]. Its polarity is f[g] (1 for rising) and its index is g + 1 (0 to 31).
The 32 positions of successive words adjoin, so every transition belongs to exactly one word. The
encoder keeps the ``TRANSITIONS`` transitions of lowest index and sets ``EXCESS`` if there are more.
An invalid word has no transitions. The word before the first word read after the release counts as
invalid.

Interpolation
-------------

Each kept transition at position g has the window w[0] to w[7] = e[g-4] to e[g+3]. The window may reach
samples 27 to 31 of the previous word and samples 0 and 1 of the next word. A sample of an invalid
previous word is taken as e[0], and a sample of an invalid next word as e[31]. For a falling transition
every w[j] is inverted, so the new state is always 1. With the triangular weighted sum

    S = w[0] + 2 w[1] + 3 w[2] + 4 w[3] + 4 w[4] + 3 w[5] + 2 w[6] + w[7]

the fraction is 12 − S, limited to 0 and 3. A clean step gives S = 10 and fraction 2. Bubbles before
the transition raise S and move the edge earlier, bubbles after it lower S and move it later. The
interpolator is a centroid of the transition with a triangular window, and it never moves an edge out
of its sample, so the records of one word keep their order.

Stamping and dispatch
---------------------

Each kept transition gives an edge record ("Interface", Edge records and full markers) with the
word's count. Full markers are created as the interface states, from the word's own count.

The record queue accepts up to ``TRANSITIONS`` records a cycle, in index order, and releases one a
cycle into the dispatch register. When the queue is empty a new record bypasses it. Its places lie in
four banks (one with ``TRANSITIONS`` 1), place p in bank p mod 4, so the up to four items written in a cycle (``TRANSITIONS`` records
and a marker) go to four different banks, each through one input. Its depth is
8 x (``TRANSITIONS`` − 1) + 1 (2 with ``TRANSITIONS`` 1), and the item that it releases in a cycle
still counts against the depth when that cycle's arrivals are accepted. Records that do not fit are dropped, the latest first.

The stamper offers a start or restart marker one cycle ahead of its word's records. If the queue is
empty and no record arrives in that cycle, the marker is dispatched at once and the records keep their
latency. Otherwise the marker enters the queue behind that cycle's arrivals as an item of its own,
flagged by one extra bit in its entry, and leaves in its turn. It always finds a place, because an item
leaves in every cycle in which the queue holds one, and the records arriving with it share the places
that remain. Any number of start markers can wait in this way, each behind the records of the time base
before it. A wrap marker waits in a one-entry marker register beside the queue and is dispatched in a
cycle in which the queue is empty and no record arrives, so it also follows a start marker that waits.
The dispatch register drives ``tap_*``, feeds the interval calculation, and writes the edge FIFO.

Traffic envelope. A pin may average one edge per cycle, with bursts of up to eight words of
``TRANSITIONS`` edges. Formally the records offered to the queue must fit a leaky bucket of depth
8 x (``TRANSITIONS`` − 1) that drains one record a cycle, with a start or restart marker that waits
counted as a record. The record queue alone holds that backlog.

Edge FIFO
---------

The edge FIFO holds 256 items in one SRAM (port A writes, port B reads). Because the SRAM's clock to
output is 5.25 to 5.5 ns at the slow corner, read data is registered at the macro and an output buffer
of flops feeds ``rec_data`` and ``rec_valid``, so one item leaves each cycle while ``rec_ready`` is
high. ``FIFO_LEVEL`` counts every item in the SRAM and the output buffer.
``rec_ready`` comes from a register in the stream merge and is used directly, since registering it again
in the partition would break the handshake. It is the one partition input without a register of its own
on the partition side.

The edge FIFO keeps bits 47:22 of the full time of the pin's latest dispatched item, written or not. A
marker sets them, and a record sets bit 22 from its count and adds one to bits 47:23 when bit 22 falls
from 1 to 0. Items of a pin lie less than 2^22 counts apart, because a pin without records dispatches
every half-wrap marker, so such a fall is a wrap. The owed marker is built from these bits after the
item that it replaces.

Histogram update
----------------

Each histogram is 256 bins of 32 bits in one SRAM. An update runs in three cycles and retires one
operation every cycle.

1. Cycle 0. The bin address goes to port B.
2. Cycle 1. The SRAM output is registered in flops at its pins.
3. Cycle 2. The registered value is forwarded against the two writes still in flight (from the
   operations one and two cycles ahead), incremented by one (or two, below) with saturation, and
   written through port A at the edge that ends the cycle.

The SRAM has no read-during-write handling, so forwarding also covers a read and a write of one bin at
the same edge. Hits on one bin in consecutive cycles merge through the same forwarding. A register read
takes the forwarded value of cycle 2, a clear writes zero, and a take does both.

A register operation is issued in the first cycle in which no displaced hit is held, in place of that
cycle's hit. The hit is held in a one-entry register and issued in the next cycle, ahead of that cycle's
hit. If the two hits are on one bin they are issued as one update that adds two, which the incrementer
does by forcing bit 0 into its carry chain and leaving bit 0 of the count as it is. Otherwise the new hit
is held in its place. An operation that finds a hit held waits three cycles at most, counted in two
flops, and is then issued even if a hit is held again. The held hit then stays held. A hit on its bin
in that cycle joins it, and the pair is later issued as one update of two, while a hit on another bin is
dropped, because both SRAM ports are busy in every cycle whose hit is on a new bin and no later cycle is
sure to be free. Three cycles outlast the runs of consecutive hits that lane resets can make within
the traffic envelope ("Interface", Histogram access). ``CLEAR_ALL`` sends 256 clears from bin 0 to
bin 255 in this way.

Stream merge
------------

The merge holds a beat register and a two-entry skid buffer for each pin, so ``stream_ready`` is
registered before it reaches the partitions' ``rec_ready``. A beat takes the head item of every
partition that offers one.

Register port
-------------

``reg_port`` registers the request on ``cfg_clk`` and passes it to the core domain as a level through a
two-flop synchronizer. Address and data are held and qualified by that level. The core side carries out
the access through ``tile_csr``, which decodes the address and drives one partition's ``csr_*`` bus or a
tile register, and returns a done level through a second synchronizer. ``reg_ack`` follows it.

Latency
-------

Latency runs from the forwarded edge that launches word k at the sampler pin to the core edge that loads
the first record of word k into the dispatch register, which drives ``tap_*``. It must be at most 10
core cycles and the same on all four pins. The table counts from the launch on the latest lane.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - Cycles after launch
   * - Capture register
     - fwd
     - 1
   * - FIFO entry written
     - fwd
     - 2
   * - Read register, word k (R)
     - core
     - 2.63 to 3.63 (at most 4.63 after the earliest lane)
   * - Valid bit synchronized, word k delayed
     - core
     - R + 1
   * - Encoder register
     - core
     - R + 2
   * - Interpolator register
     - core
     - R + 3
   * - Record in the dispatch register
     - core
     - R + 4, at most 8.63 after the earliest lane

The interpolator needs the first two samples of word k + 1, which are in the delayed word register at
R + 2.

The table holds for a record that finds the record queue empty. Records that wait behind a burst or
behind a restart marker ("Interface", Edge records and full markers) come later by the cycles they wait.

Verification
------------

The reference model (``model/``) implements this page and "Interface". Its generator writes stimulus
and expected results into tests/cases/, which the benches read. Two self-checking benches compare
records, stream items and histogram counts with the model. The partition bench drives one lane and
observes ``tap_*``, ``rec_*`` and ``csr_*``. The tile bench drives all four lanes.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - workload
     - Sustained one edge per pin per cycle (FIGURE ``edges_per_pin_cycle``), and the power activity
   * - latency
     - Pin to dispatch register in cycles (FIGURE ``pin_to_record_cycles``), partition
   * - phases
     - Four forwarded clocks at different phases within one period, identical records and latency
       (FIGURE ``latency_spread_cycles``), tile
   * - burst
     - Bursts at the envelope with no loss (FIGURE ``burst_edges_lost``), and one beyond it with counted
       drops
   * - histogram
     - Hits on one bin every cycle and on alternating bins, with reads, takes and clears of those bins
   * - wrap
     - Time base preloaded near a wrap at the full edge rate, markers held back, no record lost
   * - backpressure
     - ``stream_ready`` low for longer than the edge FIFO, drops counted, marker before the next record
   * - skew
     - Rise and fall skew histograms against the model
   * - resets
     - Each reset alone in mid-traffic, at several release phases, with an access in the first cycle
       after it ends, and a lane reset while that lane's forwarded clock is stopped
   * - bubbles
     - Bubbles on both sides of a word boundary against the model
   * - powerup
     - No clear after power-up: every bin is read, hit and read again, and must hold its power-up
       count plus its hits, saturated at 2^32 - 1, with reads that make updates of two on bins hit
       every cycle, partition
   * - restart
     - Revision 1 only: ``RESTARTED`` across the first start, restarts, writes of 0 and 1, a clearing
       write one core edge before, at and after a restart's edge, each reset alone, and reads in the
       first cycle after each reset ends, tile
   * - start_marker
     - A record in every word from the release and a restart at word 3,000, a backlog with two
       restarts two words apart and a half wrap while a marker waits, wraps in the word before a
       restart, a restart inside a burst beyond the envelope, every record rebuilt to its word's
       count, partition
   * - owed_marker
     - ``STREAM_EN`` off across the start marker, and 18 stalls with drops around restarts at 16
       offsets and across a half wrap and a wrap, every owed marker and every rebuilt count, partition
   * - histogram_access
     - Reads, takes, clears and ``CLEAR_ALL`` while a bin is hit every cycle and while bins alternate,
       the entry cycle of each operation (three cycles after the request), and every bin afterwards,
       partition
   * - full_rate
     - Starts and restarts at one record a cycle on two pins, ``STREAM_EN`` off across the start,
       restarts at 30 offsets around a stall of ``stream_ready``, register access to all four
       histograms while they are hit every cycle, and restarts close together with a backlog, tile

Floorplan and budgets
---------------------

Partition. Data flows from the south edge to the north edge. The lane pins (``lane_data``,
``lane_marker``, ``fwd_rst_n``, with ``fwd_clk`` in the middle) sit on the south edge in one group of
less than 120 um, and the 33 capture flops are fixed in rows right behind them. The main logic fills the
southern part of the core. Three SRAM strips are centred against the north edge: ``u_period_hist``'s
macro (R0) at the edge, ``u_jitter_hist``'s (MX, pins facing north) below it with a shared channel of
about 150 um for both histogram datapaths, and ``u_edge_fifo``'s (R0, pins facing south) lowest, with
its pins facing the main logic. All other pins sit on the north edge above the side columns east and
west of the strips, so their nets run down the columns and not across the macros.

The outline is fixed at RTL freeze (see "RTL freeze" below). The routed cells and SRAMs of P7
(593,296 um2) fill a 2:3 core of 1,140,900 um2 to 52%. On the cell grid (sites of 0.48 um, rows of
3.78 um) that core is 1,817 sites by 346 rows, 872.16 by 1,307.88 um, and margins of 10.08 and
11.34 um give a die of 892.32 by 1,330.56 um. The macro strips and their channel take 580.9 um of the
core's height, the main region 727.0 um, and each side column is 84.7 um wide. A side column must be
at least 60 um wide to hold the east group of 104 north pins at the densest pitch.

Tile. The four partitions stand in a row with channels of 20.16 um (30 um at most). A strip of 8 rows
(30.24 um) along the south edge holds one buffer for each lane port, directly under its partition's
lane group, with the ``fwd_clkI`` buffer in its middle. A strip along the north edge holds the top's
logic and its two SRAMs, centred with pins facing south. Its height is the larger of the SRAM height
with halo plus a 160 um logic band and the top's cell area at 40% over the strip's width. The band is
sized by its horizontal tracks, because every bus between the top and the partitions runs east and
west through it and the TopMetal1 straps' via stacks take tracks in each row. A 100 um band overflowed
by one track at each strap column after the repairs, and its detailed routing did not converge.

Clock budgets. ``core_clk`` may take 5.1 ns at the slow corner from the tile pin to any flop or SRAM
clock pin. Of that, 2.0 ns is for the tile's trunk to the partition pins, 2.7 ns for the partition's own
tree and 0.4 ns is reserve. Skew must stay within 0.5 ns inside a partition and 0.8 ns across the tile,
SRAM clock pins included, and the top's own sinks are delayed to the partition's internal latency.
Each forwarded clock may take 2.7 ns to any of its flops. Its 33 capture flops hang on their own
ungated branch off the test mux, at about 0.8 ns, and must lie within 0.2 ns of each other.

Hold. Lane data is valid 0.8 ns after the forwarded edge at the pins, and the capture branch arrives at
about 0.8 ns, so the data path needs the flop's hold time plus 0.05 ns of uncertainty and the early
derate. About 0.35 ns of matched delay on every lane bit covers this at the slow corner, and the spread
of pin-to-flop data delay across the lane must stay within 0.4 ns. The SRAM's address and data hold is
0.85 to 1.0 ns at the slow corner, so each of the roughly 55 driven pins of each macro needs delay
cells, budgeted at 350 a partition.

Power. The partition grid has Metal1 rails, Metal5 straps over the SRAMs to reach their Metal4 supply
pins, and TopMetal1 straps as the block's supply pins. The tile adds TopMetal2 straps over everything
as its own supply pins, joined to the partitions' TopMetal1 pins. The 3% static drop allowed on each
rail is split into 2.0% inside the partition and 1.0% at the tile, since the drops add.

Sizing parameter
----------------

``TRANSITIONS`` was set from the first synthesis of the partition, as the value whose cell count lies
nearest the customer's estimate of 16,000 cells a partition. The counts are Yosys cells at the slow
corner without synthesis buffers.

.. list-table::
   :header-rows: 1

   * - ``TRANSITIONS``
     - Partition cells
     - Source
   * - 1
     - 5,484
     - flat trial synthesis
   * - 2
     - 6,743 (9,131 in the flow)
     - flat trial synthesis, flow synthesis
   * - 3
     - 8,589 (12,171 in the flow)
     - flat trial synthesis, flow synthesis

``TRANSITIONS`` = 3 is nearest, and even at 3 the partition holds about three quarters of the
estimate. The logic was neither padded nor cut to close the gap. The tile's own logic is about 5,300
cells against an estimate of 14,000.

RTL freeze
----------

The RTL is frozen at commit 2795c55. Every routed layout from run P5 on is built from it, and a later
change to ``rtl/`` needs a reason from a report, a review or a failing test, which the commit message
gives.

Revision 1 leaves ``rtl/`` frozen. Its RTL and bench changes are patches in ``eco/rev1/``, which make
applies to a copy under the build folder. The change is added to release 1.0's routed tile by an ECO
(``flow/tia_tile/eco_rev1.tcl``), so the outline and placement below stay as they are.

The outline at freeze follows from the routed areas of P7 (partition) and T6 (tile, after its ECO), measured by
``scripts/floorplan_figures.tcl``. Cells count without fill.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Tile
   * - Standard cells after routing
     - 304,496 um2 (18,222 cells)
     - 286,200 um2 (14,960 top cells)
   * - SRAMs
     - 288,800 um2 (3)
     - 192,533 um2 (2)
   * - Core as built
     - 850.08 by 1,273.86 um, 54.79% utilized
     - 3,541.44 by 1,636.74 um
   * - Die as built
     - 870.24 by 1,296.54 um
     - 3,561.60 by 1,659.42 um
   * - Core at 52% and 2:3 from the routed area
     - 872.14 by 1,308.22 um
     - 3,629.70 by 1,671.10 um with such partitions
   * - Die at 52% and 2:3
     - 892.30 by 1,330.90 um
     - 3,649.86 by 1,693.78 um
   * - Die as built at this outline (P9 to P11, T7 to T9)
     - 892.32 by 1,330.56 um
     - 3,649.92 by 1,693.44 um
   * - Utilization after routing (P9)
     - 52.26% (cells 307,321 um2, SRAMs 288,800 um2)
     -
   * - Utilization after routing (P10 and P11)
     - 52.19% (cells 306,566 um2, SRAMs 288,800 um2)
     -

The partition is built at this outline from P9 on, on the cell grid as given above. Its floorplan
check (``make tia_channel-area``) holds the die to 892.30 by 1,330.90 um within half a site and half a
row, and the utilization to 52% within 0.2 points, about the change that one more row and one more
column of sites make (0.18 points). P9's cells came out 0.5% larger than P7's, which the outline was
sized on, so its utilization missed that check by 0.06 points. P10 repairs long nets after global
routing with a capacitance margin of 43% instead of 50%, which the correlation record supports, and
comes to 52.19%, within the check by 0.01 points. P11, the partition of the release build (commit
28372be), is the same layout. The tile follows from four such partitions.

Base-layer revision 2
---------------------

Revision 2 is a new set of base layers for both levels, so that a later fix can be made in metal
alone. Its function is revision 1's at every port and register, except that ``ID.REVISION`` reads
0x02. Ports, pin edges and pin order, partitions, SRAMs, clocks, modes and budgets stay as released.
The revision 1 change is part of ``rtl/`` and the benches, and its ECO stage is no longer built.

Spare groups
~~~~~~~~~~~~

A spare group (wrapper ``spare_group``) holds kit cells whose outputs are left open.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - 39.9
   * - ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_4``
     - 1 each
     - 56.2
   * - ``sg13g2_antennanp``
     - 1
     - 5.4
   * - ``sg13g2_tielo``
     - 3
     - 21.8
   * - ``sg13g2_dfrbpq_1``, ``sg13g2_sdfrbpq_1`` after the scan swap
     - 1
     - 49.0, 63.5 after the swap
   * - Group
     - 15
     - 172.4, 186.9 after the swap

The 20 gate and flop inputs and the diode are tied low, seven loads on each tie cell, because the
kit's fanout limit is 8. Every cell carries a keep attribute, so that synthesis does not remove cells
that drive nothing. The flop is the design's usual ``sg13g2_dfrbpq_1``, so the scan swap converts it
like the others and the flow stitches it into a chain. Its clock is ``core_clk`` itself, an ungated
branch of the core tree, its reset is the level's core reset tree, and its D input is tied low.

Each level also has a pair of spare flops (wrapper ``spare_flops``, one tie cell for both D inputs) in
its other clock domain, so that a fix on either side of a crossing has a flop in its own domain.

.. list-table::
   :header-rows: 1

   * - Level
     - Instance
     - Clock
     - Reset
     - Placed
   * - ``tia_channel``
     - ``u_fwd_spare``
     - ``fwd_clk`` after the test mux, the FIFO branch
     - lane reset after its synchronizer
     - beside the lane capture group
   * - ``tia_tile``
     - ``u_cfg_spare``
     - ``cfg_clk`` after the test mux
     - register port reset after its synchronizer
     - beside the register port's pins

A metal change can use any spare flop without touching a clock tree, a reset or a chain. Such a
change connects spare cells by metal and cuts their ties. Its antenna repair may only connect a
group's diode or move wires between layers, because a new diode would change the base layers.

Revision field
~~~~~~~~~~~~~~

Each bit of ``ID.REVISION`` comes from its own tie cell in the wrapper ``revision_ties``, with a
tie cell of the other value beside it whose output is open. A metal change moves a bit by moving its
net from one cell to the other. Revision 2 drives 0x02, so bit 1 comes from a ``sg13g2_tiehi`` and
the other seven from ``sg13g2_tielo`` cells. The 16 cells are kept through synthesis and the flow.

Placement of the groups
~~~~~~~~~~~~~~~~~~~~~~~

Groups sit on a grid over every region of a level that holds logic. Each region is cut into the
fewest equal cells of at most 250 um a side, and one group is placed at the centre of each cell, so
that no point of a region lies more than 177 um from a group. A region's groups follow from its size
alone, and the floorplan script computes them from the floorplan geometry and places the instances
that it finds by name, in order. The script stops if the count differs from the RTL's.

.. list-table::
   :header-rows: 1

   * - Level
     - Region
     - Size (um)
     - Grid
     - Farthest point (um)
   * - ``tia_channel``
     - Main region, south of the edge FIFO's halo
     - 876.96 by 719.54
     - 4 by 3
     - 163
   * - ``tia_channel``
     - Side columns, west and east of the macro halos, edge FIFO to the north edge
     - 76.9 and 77.3 by 585.9
     - 1 by 3 each
     - 105
   * - ``tia_channel``
     - Histogram channel, between the halos of the two histogram strips
     - 702.83 by 130.3
     - 3 by 1
     - 134
   * - ``tia_tile``
     - North strip west and east of the SRAM pair's halo
     - 1,081.7 by 310.0 each
     - 5 by 2 each
     - 133
   * - ``tia_tile``
     - North strip under the SRAM pair, down to the partitions
     - 1,465.7 by 160.1
     - 6 by 1
     - 146
   * - ``tia_tile``
     - North strip in the gap between the SRAMs' halos, which holds the ``core_clk`` input buffer and
       north port buffers
     - 40.0 by 149.9
     - 1 by 1
     - 78
   * - ``tia_tile``
     - South strip, beside each lane group's port buffers
     - one group a partition
     - 4
     -

The partition holds 21 groups and the top 31. No group sits in the lane capture group or in a macro
halo, and no group stands on a port buffer's row in the south strip. A group's cells are placed
abutted in two rows on the site grid, centred on the grid point, and fixed before global placement.
The revision ties are placed the same way as 8 abutted pairs beside the register port, because the
unused tie of each pair has no net to pull it there.

The four groups of the south strip take the core clock, the core reset, the scan enable and their
chain links across the partitions, so placement puts repeaters on those nets in the south strip
between the groups. These repeaters serve only the spare flops, and the distance check does not count
them as logic.

Every spare cell and revision tie is dont_touch before the floorplan step's first command, because
that step removes logic whose outputs drive nothing before any later hook runs. Gates, ties and
diodes stay dont_touch to the end. The spare flops cannot: the resizer stops (RSZ-3006, RSZ-3009)
when a net that it buffers, such as the scan enable, the reset or a chain link, loads a dont_touch
pin. A spare flop is therefore released while the scan swap, the stitch and the tree connect it and
while global routing's repairs buffer its nets (in the top also during placement's repairs), and kept
again before detailed routing.
Placement must then not size it, so in the top each spare flop's chain output drives a
``sg13g2_buf_2`` first, and in the partition no chain ends on a spare flop, whose output would
otherwise drive the long wire to ``scan_out``. A scan input of a spare flop with less than 0.2 ns
of hold slack gets a delay cell before the tree's repairs, which cannot buffer a dont_touch pin.
The floorplan checks hold every spare cell's master after placement and after routing.

Area and outline
~~~~~~~~~~~~~~~~

Spare cells count in utilization.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - Groups
     - 21, 3,925 um2 after the scan swap
     - 31, 5,794 um2 after the scan swap
   * - Spare flop pair
     - 134 um2
     - 134 um2
   * - Revision ties
     -
     - 116 um2
   * - Spare cells
     - 4,059 um2, 1.3% of the partition's cell area
     - 6,044 um2

Release 1.1's partition routed 306,566 um2 of cells and 288,800 um2 of SRAMs (P13). With the spare
cells and about 75 um2 for the clock buffers of 23 more sinks, that is about 599,500 um2, which fills a
2:3 core of 1,152,900 um2 to 52%. On the cell grid (sites of 0.48 um, rows of 3.78 um) the core is
1,827 sites by 348 rows, 876.96 by 1,315.44 um, at 51.97%. The margins of 10.08 and 11.34 um stay, so
the die is 897.12 by 1,338.12 um, 1,200,455 um2, inside the goal (1,169,700 to 1,205,400 um2) with
4,945 um2 to spare. The floorplan check holds the die to the goal from the first placement on, and the
utilization after routing to 52% within 0.2 points.

The tile follows from four such partitions. Its core is 4 x 897.12 + 3 x 20.16 = 3,648.96 um wide,
and 30.24 um of south strip, 1,338.12 um of partition and a north strip of 309.96 um (82 rows, the
SRAM height with its halo and the 160 um band, as released) give 1,678.32 um. With the margins the die
is 3,669.12 by 1,701.00 um, 6,241,173 um2, within its goal of at most 6,305,800 um2. The abstracts
change with the outlines. Every pin keeps its edge and its order.

The repaired design (the full markers and histogram access after release 2.0) routed 314,240 um2 of
cells in that outline (P19), 52.28%, outside the check. At 52% those cells need a die of about
1,207,600 um2, over the goal's maximum. The partition therefore takes the largest 2:3 core on the cell
grid within the goal: 1,829 sites by 349 rows, 877.92 by 1,319.22 um (aspect 1.5027), with the same
margins a die of 898.08 by 1,341.90 um, 1,205,134 um2, 266 um2 below the goal's maximum. The tile
follows as before: 3,672.96 by 1,704.78 um, 6,261,589 um2 (T18). P20 routed 52.03% in this outline.

The banked record queue makes the partition's cells 8,340 um2 smaller at synthesis, and P22 routed
308,180 um2 of cells in the same outline, 51.54%, below the check's 51.8%. At 52% they need a core of
about 1,148,000 um2. Cores of that size (1,818 by 346 and 1,821 by 347 sites and rows) overflow global
routing under the edge FIFO strip's south-east corner, where the interval calculation's own nets crowd
the gcells at the foot of the east column, so the outline stays that of P20 and the utilization target
is missed.
