Interface
=========

The tile (``tia_tile``) and its pin-channel partition (``tia_channel``) are seen from outside through
the ports and registers below. The record formats, the stream, the register port and every register are
defined here once. The algorithms behind the records are in "Cascara-TIA tile", and "Integration notes"
covers what the chip needs around the tile.

Tile ports
----------

All ports are synchronous to the clock named in the table. A port marked asynchronous is synchronized
inside the tile.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 7.518 ns. North edge, centre.
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low.
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register port clock, 30.30 ns, asynchronous to ``core_clk``.
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - Register port reset, active low.
   * - ``fwd_clk0`` to ``fwd_clk3``
     - in
     - 1 each
     -
     - Forwarded clock of sampler I, 7.518 ns, mesochronous with ``core_clk``.
   * - ``fwd_rst_n0`` to ``fwd_rst_n3``
     - in
     - 1 each
     - asynchronous
     - Reset of lane I, active low.
   * - ``lane0_data`` to ``lane3_data``
     - in
     - 32 each
     - ``fwd_clkI``
     - Sample word of pin I. Bit 0 is the earliest sample.
   * - ``lane0_marker`` to ``lane3_marker``
     - in
     - 1 each
     - ``fwd_clkI``
     - High on every word whose index is a multiple of 8.
   * - ``tb_sync``
     - in
     - 1
     - ``core_clk``
     - Time-base start. West edge.
   * - ``stream_data``
     - out
     - 128
     - ``core_clk``
     - Edge stream beat. Slot I is bits 32I+31 to 32I.
   * - ``stream_keep``
     - out
     - 4
     - ``core_clk``
     - Bit I is high when slot I holds an item of pin I.
   * - ``stream_valid``
     - out
     - 1
     - ``core_clk``
     - Beat valid.
   * - ``stream_ready``
     - in
     - 1
     - ``core_clk``
     - Beat accepted when high with ``stream_valid``.
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - Register request.
   * - ``reg_we``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 16
     - ``cfg_clk``
     - Word address.
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data.
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data, valid while ``reg_ack`` is high.
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - Register acknowledge.
   * - ``scan_in``
     - in
     - 20
     - ``core_clk``
     - Scan chain inputs. Bits 4P to 4P+3 belong to partition P, bits 16 to 19 to the top.
   * - ``scan_out``
     - out
     - 20
     - ``core_clk``
     - Scan chain outputs, numbered as ``scan_in``.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable. Also enables every clock gate.
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode. Selects ``core_clk`` for every clock tree and holds every reset tree inactive.

In functional mode ``scan_en`` and ``test_mode`` must be 0.

Partition ports
---------------

Every partition port is registered on both sides of the boundary, except the clocks, ``fwd_rst_n``,
the lane inputs (registered by the capture flops only), ``rec_ready`` (registered in the merge only) and
the test inputs. The partition's input registers have no reset, so a request that arrives with the end
of the core reset is taken.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``, ``fwd_clk``
     - in
     - 1
     -
     - Core and forwarded clock.
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - Registered copy of the top's synchronized core reset, active low.
   * - ``fwd_rst_n``
     - in
     - 1
     - asynchronous
     - Lane reset, synchronized inside.
   * - ``lane_data``, ``lane_marker``
     - in
     - 32, 1
     - ``fwd_clk``
     - Sampler lane.
   * - ``tb_count``
     - in
     - 48
     - ``core_clk``
     - Time-base count.
   * - ``read_release``
     - in
     - 1
     - ``core_clk``
     - Starts the crossing FIFO's read pointer. It must stay high until the next core reset, as the
       tile holds it.
   * - ``rec_data``, ``rec_valid``
     - out
     - 32, 1
     - ``core_clk``
     - Stream items of this pin (edge records and full markers), from the edge FIFO.
   * - ``rec_ready``
     - in
     - 1
     - ``core_clk``
     - The merge takes ``rec_data`` at an edge where ``rec_valid`` and ``rec_ready`` are both high.
       While ``rec_ready`` is low, ``rec_valid`` and ``rec_data`` hold until the merge takes the item.
   * - ``tap_data``, ``tap_valid``
     - out
     - 32, 1
     - ``core_clk``
     - The dispatch register. ``tap_valid`` is high for one cycle for each edge record (never for a
       full marker).
   * - ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``
     - in
     - 1, 1, 8, 32
     - ``core_clk``
     - Register bus request. ``csr_req`` is a one-cycle pulse. The other inputs hold from that cycle
       until the cycle of ``csr_ack``.
   * - ``csr_rdata``, ``csr_ack``
     - out
     - 32, 1
     - ``core_clk``
     - ``csr_ack`` is a one-cycle pulse that ends the access. ``csr_rdata`` is valid in that cycle
       and 0 otherwise.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - ``core_clk``
     - Scan chains of the partition.
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - As at the tile.

Sampler lane
------------

Each forwarded rising edge launches one word. The data is valid from 0.8 ns to 3.0 ns after the
forwarded edge at the pins. Bit 0 of ``laneI_data`` is the earliest of the 32 samples, and sample j
of word w is sample 32w + j of the pin. The sampler raises ``laneI_marker`` with every word whose index
w is a multiple of 8.

The capture register takes every word. A marked word is written to crossing FIFO entry 0, and the
write pointer then advances by one for each word. A marked word that arrives while the write pointer is
not 0 is still written to entry 0 and sets the lane error flag (``STATUS.LANE_ERROR``). After a lane
reset no entry is written until the first marked word.

The read side of every partition starts when ``read_release`` rises and then reads one entry every
cycle. The tile raises ``read_release`` in all four partitions in the same cycle, so word w of every
lane is read in the same core cycle. The release rule is in "Cascara-TIA tile" (Crossing and
release), and "Integration notes" shows how to set ``RELEASE_COUNT`` from it.

Edge records and full markers
-----------------------------

Each pin produces a stream of 32-bit items. An edge record has bit 31 at 0 and a full marker has bit 31
at 1.

.. list-table:: Edge record
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Content
   * - 31
     - kind
     - 0
   * - 30:8
     - count
     - Time-base bits 22:0 of the word that holds the transition.
   * - 7:3
     - index
     - Sample index of the transition in the word, 0 to 31.
   * - 2:1
     - fraction
     - Interpolated position in quarter samples, 0 to 3.
   * - 0
     - polarity
     - 1 for a rising transition, 0 for a falling one.

The time of an edge in quarter samples is T = 128 x count + 4 x index + fraction. It is measured from
an origin that is the same for every pin of the tile, so the difference of two edge times is a time
interval in quarter samples (58.7 ps each).

.. list-table:: Full marker
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Content
   * - 31
     - kind
     - 1
   * - 30:26
     -
     - 0
   * - 25
     - half
     - Time-base bit 22 of the event.
   * - 24:0
     - high
     - Time-base bits 47:23 of the event.

A full marker is created for a word whose time-base count has bits 21:0 at zero (a wrap or a half wrap
of the record's count field), and for a word whose count is not the previous word's count plus one
(a start or restart of the time base). A count equal to the previous word's count (a stopped time base)
creates nothing. Markers follow the counts alone, so words read while the lane is invalid create them
too. The marker carries the bits of that word's count.

The first word read after the release creates a start marker. A start or restart marker is
dispatched after every item of earlier words and before the first record of its own word. It takes
the dispatch cycle in front of its word's first record when no other item is dispatched in that cycle,
as always for the first word after the release, so the records keep their latency. Otherwise it takes the
dispatch cycle of its word's first record, and the records of that word and of later words wait one
cycle in the record queue until the pin has a cycle without a record to dispatch. A marker that takes a
record's cycle counts as one record in the traffic envelope ("Cascara-TIA tile", Stamping and dispatch). A start or restart
that comes while the marker of an earlier one still waits leaves that marker in place, and its own
marker waits behind it. The pin dispatches the earlier marker, the records of the earlier time base,
the later marker, and then the records after it, so a restart drops no record within the envelope.

A wrap or half-wrap marker waits in a one-entry marker register instead and is dispatched in the first
cycle in which the queue is empty and no item arrives, so a pin busy at the full rate loses no record to
it. A newer wrap marker replaces one that has not been sent, and a start or restart marker cancels one
that has not been sent. A wrap marker that enters the register in the cycle in which the older one is
sent is dispatched in the next such free cycle. A wrap or half wrap that comes while a start or restart
marker waits is dispatched after it, and a later restart cancels it.

Full time. A receiver keeps, for each pin, the high bits H (time-base bits 47:23) and the previous low
count L. On a full marker it sets H to the marker's bits 24:0 and L to the marker's bit 25 followed by
22 zeros. On an edge record with count C it first adds 1 to H if C is less than L, then sets L to C.
The full time-base count of the record is then H x 2^23 + C. After reset H and L are 0. The counts of
one pin's records never decrease between markers except at a wrap, so this rule never counts a wrap
twice.

Edge stream
-----------

Each beat carries one slot for each pin. Slot I holds an item of pin I when ``stream_keep[I]`` is 1,
and its bits are then the item. Slots with ``stream_keep[I]`` at 0 are 0. Items of one pin leave in
order. ``stream_valid`` is high when any ``stream_keep`` bit is high. A beat is taken at a rising edge
of ``core_clk`` where ``stream_valid`` and ``stream_ready`` are both high. While ``stream_ready`` is
low the beat holds. ``stream_ready`` may be low for any number of cycles.

A beat takes the head item of every pin that has one. At one edge per pin per cycle every beat is full.

Edge FIFO full. Dispatch never waits for the edge FIFO. An item that finds the edge FIFO of its
partition full is dropped from the stream only. It still reaches ``tap_*`` and the histograms. Each
dropped edge record adds 1 to ``STREAM_DROPS`` and sets ``STATUS.STREAM_DROP``. After a drop, the first
cycle in which the FIFO has room writes a full marker in place of anything dispatched in that cycle. A
record dispatched in that cycle is then dropped and counted as well. A full marker that finds the FIFO
full is not counted, but it owes the same replacement. An item that leaves the FIFO in a cycle makes no
room for one dispatched in it. A receiver therefore never sees a record after a gap without a full
marker ahead of it.

The replacement marker holds H in bits 24:0 and bit 22 of L in bit 25, as the rule under Full time gives
them after every item that the pin has dispatched, the replaced item included. Every record after it
is therefore rebuilt to its own count, also when the time base restarts while the marker is owed.

While ``CONTROL.STREAM_EN`` is 0 nothing is written to the edge FIFO and ``STREAM_DROPS`` stops.
``RECORD_COUNT`` still counts dispatched records, and ``QUEUE_DROPS`` still counts drops at the record
queue. When ``STREAM_EN`` returns to 1, a full marker is owed
as after a drop, and it is built by the same rule from the items dispatched while it was 0.

Register port
-------------

The register port uses a four-phase handshake on ``cfg_clk``.

1. You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` while ``reg_ack`` is low,
   and hold all four until ``reg_ack`` is high.
2. The tile carries out the access and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high, and 0 otherwise.
3. You lower ``reg_req``. The tile then lowers ``reg_ack``.
4. You may raise ``reg_req`` again once ``reg_ack`` is low.

An access takes about 10 ``cfg_clk`` cycles, longer for histogram access. Every address holds one
32-bit register. A read of an unused address returns 0, and a write there is acknowledged and has no
effect. Fields not listed read 0. Writes to read-only fields have no effect.

While ``cfg_rst_n`` is low, ``reg_ack`` is low and ``reg_req`` is ignored. After ``cfg_rst_n``, the
next access is carried out once the access that it cut has completed in the core domain. While the core
domain is in reset, a request waits and is carried out after the core reset ends. An access that was
being carried out in the core domain when the core reset asserted is carried out again after it ends.

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``reg_addr``
     - Block
   * - 0x0000 to 0x00FF
     - Tile registers
   * - 0x1000 + 0x1000 x P + A
     - Partition P (0 to 3), register A (0x00 to 0xFF)

Addresses outside these ranges are unused.

Tile registers
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x71A0_02TT
     - Bits 31:16 identify the tile (0x71A0). Bits 15:8 ``REVISION``, 0x02 in revision 2 (revision
       1's registers on new base layers), 0x01 in revision 1 and 0x00 in release 1.0 (revision 0).
       Bits 7:0 give ``TRANSITIONS`` (TT). Identify the tile by bits 31:16 alone, since the revision
       can rise.
   * - 0x01
     - ``RELEASE_COUNT``
     - RW
     - 0x0000_0010
     - Bits 15:0. ``read_release`` rises this many cycles after the time base starts.
   * - 0x02
     - ``TB_START_LOW``
     - RW
     - 0
     - Bits 31:0 of the count that ``tb_sync`` loads.
   * - 0x03
     - ``TB_START_HIGH``
     - RW
     - 0
     - Bits 15:0 are bits 47:32 of that count.
   * - 0x04
     - ``TB_NOW_LOW``
     - RO
     -
     - Bits 31:0 of the time base. A read also latches bits 47:32 for ``TB_NOW_HIGH``.
   * - 0x05
     - ``TB_NOW_HIGH``
     - RO
     - 0
     - Bits 15:0 are the bits 47:32 latched by the last read of ``TB_NOW_LOW``.
   * - 0x06
     - ``TB_STATUS``
     - RO, bit 2 RW1C
     - 0
     - Bit 0 ``RUNNING``, bit 1 ``RELEASED`` (``read_release`` is high). ``RUNNING`` is set at edge
       e + 1 with the count, ``RELEASED`` at edge e + ``RELEASE_COUNT`` + 1, one edge before
       ``read_release`` rises at the partitions (edge e as in Time base and release). Bit 2 ``RESTARTED``
       (revision 1 and later), sticky, set by a restart of the time base and cleared by writing 1 to
       it. In revision 0 bit 2 reads 0 and ignores writes, so check ``REVISION`` before you rely on it.
   * - 0x08
     - ``SKEW_CONTROL``
     - RW
     - 0
     - Bit 0 ``ENABLE``. Bits 5:4 ``SELECTED`` pin. Bits 9:8 ``REFERENCE`` pin. Bits 19:16 ``SHIFT``.
   * - 0x10 to 0x14
     - ``RISE_*``
     -
     -
     - Rise skew histogram access (Histogram access below).
   * - 0x18 to 0x1C
     - ``FALL_*``
     -
     -
     - Fall skew histogram access.

Partition registers
-------------------

Offsets A within each partition's block.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - A
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``STATUS``
     - RW1C
     - 0
     - Sticky flags, each cleared by writing 1 to it. Bit 0 ``LANE_ERROR``, bit 1 ``CROSSING_ERROR``,
       bit 2 ``QUEUE_OVERFLOW``, bit 3 ``STREAM_DROP``, bit 4 ``EXCESS``.
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000_0003
     - Bit 0 ``HIST_EN`` (period and jitter updates). Bit 1 ``STREAM_EN`` (items to the edge FIFO).
   * - 0x02
     - ``PERIOD_CONFIG``
     - RW
     - 0
     - Bits 3:0 ``SHIFT``. Bits 31:8 ``MINIMUM`` in quarter samples.
   * - 0x03
     - ``JITTER_CONFIG``
     - RW
     - 0
     - Bits 3:0 ``SHIFT``. Bits 31:8 ``NOMINAL`` in quarter samples.
   * - 0x04
     - ``RECORD_COUNT``
     - RO, write clears
     - 0
     - Edge records dispatched, modulo 2^32.
   * - 0x05
     - ``QUEUE_DROPS``
     - RO, write clears
     - 0
     - Bits 15:0, records dropped by the record queue, saturating at 0xFFFF.
   * - 0x06
     - ``STREAM_DROPS``
     - RO, write clears
     - 0
     - Bits 15:0, records dropped at a full edge FIFO, saturating at 0xFFFF.
   * - 0x07
     - ``FIFO_LEVEL``
     - RO
     - 0
     - Bits 8:0, items in the edge FIFO, 0 to 256.
   * - 0x10 to 0x14
     - ``PERIOD_*``
     -
     -
     - Period histogram access.
   * - 0x18 to 0x1C
     - ``JITTER_*``
     -
     -
     - Jitter histogram access.

Flags. ``LANE_ERROR`` is set when a marked word arrives while the write pointer is not 0.
``CROSSING_ERROR`` is set when a valid entry's lap bit differs from the lap that the read side expects.
``QUEUE_OVERFLOW`` is set with every ``QUEUE_DROPS`` increment, and ``STREAM_DROP`` with every
``STREAM_DROPS`` increment. ``EXCESS`` is set when a word holds more transitions than ``TRANSITIONS``.
A flag that is set in the same cycle as a write of 1 to it stays set.

Histogram access
----------------

Each of the ten histograms (period and jitter in each partition, rise and fall at the top) has 256 bins
of 32-bit counts and the same five registers, at offsets 0 to 4 of its block.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 64

   * - Offset
     - Name
     - Access
     - Operation
   * - 0
     - ``ADDR``
     - RW, reset 0
     - Bits 7:0, the bin of the next access.
   * - 1
     - ``DATA``
     - RO
     - Reads bin ``ADDR``, then adds 1 to ``ADDR`` (modulo 256).
   * - 2
     - ``TAKE``
     - RO
     - Reads bin ``ADDR`` and clears it in the same operation, then adds 1 to ``ADDR``.
   * - 3
     - ``CLEAR``
     - WO
     - Clears bin ``ADDR``, then adds 1 to ``ADDR``. The data is ignored.
   * - 4
     - ``CLEAR_ALL``
     - WO
     - Clears all 256 bins. The write is acknowledged when the last bin is cleared. ``ADDR`` is unchanged.

A read of ``CLEAR`` or ``CLEAR_ALL`` returns 0 and has no effect. Counts saturate at 0xFFFF_FFFF. The
bins hold no defined value after power-up, so clear a histogram before you use it. A bin keeps whatever count it holds until a hit or a clear writes it, and no reset
changes it, so hits on a bin that was never cleared count on from its power-up value.

Each histogram retires its hits and its register operations in one order. A read returns the count of
every hit retired before it, and no later one. A clear removes exactly the hits retired before it, and
hits retired after it count from zero. Hits retire in the order in which they enter the unit, and a
register operation retires in the cycle in which it enters. A hit and a register operation on the same
bin in consecutive cycles, or a run of hits on one bin in every cycle, are counted exactly.

A register operation enters the unit in the first cycle in which the unit holds no displaced hit,
whether or not a hit arrives. A hit that arrives in that cycle is displaced. It is held, and it retires
in the next cycle, after the operation, together with a hit on the same bin that arrives in that next
cycle. A hit that arrives on another bin is held in its place while the held hit retires. The unit holds no displaced hit after a cycle that brings no hit or a hit on the held bin.

An operation that finds a displaced hit held waits, for three cycles at most, while the held hit
retires as above. It enters in the next cycle whether or not a hit is held then. If one is, that hit
stays held and retires after the operation. A hit on its bin that arrives in the cycle in which the
operation enters joins it and retires with it. Any other hit of that cycle is dropped. So
every operation enters the unit at most three cycles after the first cycle in which it could, and a hit
is dropped only when an operation enters after three cycles of waiting while hits keep coming.

At the partition ports, a register operation whose ``csr_req`` pulse is high in cycle c enters the unit
in cycle c + 3 when no displaced hit is held, and otherwise in cycle c + 4, c + 5 or c + 6, the first
in which none is held, and c + 6 at the latest. The period and jitter hits of a record on ``tap_*`` in
cycle d arrive at the unit in cycle d + 3. An operation that enters in cycle c + 3 + w retires after
the hits of records on ``tap_*`` up to cycle c − 1 + w and before those from cycle c + w on, except that
when it enters in c + 6 with a hit held, that hit (of a record on ``tap_*`` in cycle c + 2) and a hit on
its bin of a record in cycle c + 3 retire after it, and a hit on another bin of a record in cycle c + 3
is dropped. ``CLEAR_ALL`` enters one clear for each bin, from bin 0
to bin 255, so it takes 256 cycles without hits and at most 1,024 in any case.

A hit stays held only while hits keep arriving in consecutive cycles, so an operation waits only after
hits in consecutive cycles. Within the traffic envelope a pin's records alternate in polarity while its
lane stays valid, so the hits of one histogram do not come in consecutive cycles and a single
operation does not wait, though each clear of ``CLEAR_ALL`` can wait a cycle behind the hit that the
clear before it displaced. A lane reset lets two records of one polarity follow each other. Each
further record of such a run comes from the first marked word after another lane reset, at least eight
words later, and the queue holds at most 16 items, so with ``TRANSITIONS`` 3 a run of hits in
consecutive cycles within the envelope is at most four long, and the wait of three cycles outlasts it.
No hit is dropped within the envelope. Beyond it, when the record queue drops records (``QUEUE_DROPS``
counts them and ``QUEUE_OVERFLOW`` is set) or a word holds more transitions than ``TRANSITIONS``
(``EXCESS``), hits can come in every cycle, and each operation on the histogram can then drop one hit.
For the skew histograms these are the counter and flags of the selected pin.

Period and jitter histograms
----------------------------

For each edge record of the pin with polarity 1 (rising) dispatched while ``CONTROL.HIST_EN`` is 1, the
partition computes the period P = T − T_prev, modulo 2^30, where T_prev is the time of the previous
rising record of the pin. The first rising record after a core reset, or after ``HIST_EN`` rises, only
sets T_prev. Each period gives one hit in each histogram.

- Period bin: (P − ``MINIMUM``) >> ``SHIFT``, taken as 0 when P < ``MINIMUM`` and as 255 when larger.
- Jitter bin: 128 + ((P − ``NOMINAL``) >>> ``SHIFT``), with an arithmetic shift of the signed difference
  (exact, 31 bits), limited to 0 and 255.

A record lost in the record queue changes the next period. Records dropped at the edge FIFO do not.

Skew histograms
---------------

While ``SKEW_CONTROL.ENABLE`` is 1, the skew unit keeps the time of the latest rising and the latest
falling record of the reference pin. For each record of the selected pin it computes D = T_selected −
T_reference, against the latest reference record of the same polarity, as a signed number modulo 2^30,
and hits bin 128 + (D >>> ``SHIFT``), limited to 0 and 255, in the rise or the fall histogram by the
record's polarity. A reference record dispatched in the same cycle counts as the latest. No hit is made
until the reference pin has dispatched a record of that polarity since ``ENABLE`` rose. A selected edge
whose matching reference edge is dispatched in a later cycle, as when the selected pin leads across a
word boundary, pairs with the reference's previous edge of that polarity. Choose as reference the pin
that leads. Selecting the same pin as both gives D = 0. A write that keeps ``ENABLE`` at 1 keeps the
latest reference times, so write 0 to ``ENABLE`` before you change ``SELECTED`` or ``REFERENCE``.

Time base and release
---------------------

The time base is a 48-bit counter in the core domain. A rising edge on ``tb_sync`` (0 in one cycle and 1
in the next) loads ``TB_START`` and starts the count, which then adds 1 every cycle. If the core edge e is
the first to sample ``tb_sync`` high, the count takes ``TB_START`` at edge e + 1. A level that is
already high when the core reset ends is not a rising edge. A later rising edge restarts the count from
``TB_START``. Before the first one, the count is 0 and stopped. ``RELEASE_COUNT`` cycles after the first
start, ``read_release`` rises in all four partitions and stays high until the next core reset.
Restarts do not move it. The first word that a partition reads after the release, from entry 0, is read
at core edge e + ``RELEASE_COUNT`` + 4 and carries the count ``TB_START`` + ``RELEASE_COUNT``. Each later
read carries the next count of the time base, so word w of every lane carries the same count. After a
restart before the release, the release still comes ``RELEASE_COUNT`` cycles after the first start,
and the first word read carries the count of the restarted time base, which is lower by the cycles
between the first start and the restart.

From revision 1, a rising edge that restarts a running time base also sets ``RESTARTED`` (bit 2 of
``TB_STATUS``), at the core edge at which the count takes ``TB_START``. The first start does not set
it, and a restart before the release sets it too. The flag stays set through later restarts until you
write 1 to bit 2, and a write of 0 leaves it. If a restart sets the flag at the core edge at which a
clearing write is carried out, the flag stays set. A register access is carried out at one core
edge. A write takes effect at that edge, and a read returns the values present just before it, so a
read of ``TB_NOW_LOW`` carried out at the edge of a restart returns the count from before the
restart. The core reset clears the flag and the
register port's reset does not.

The flag tells only that one or more restarts happened since it was last cleared, not where they fall
in the stream. A restart's first word carries a full marker, which has the same format as a wrap or
drop marker. A restart also leaves T_prev of the period histograms and the reference times of the
skew unit as they were, so the first interval of each pin after a restart is taken across it and can
be counted long after the restart. To measure without mixed time bases, do the following:

1. Write 0 to ``CONTROL.HIST_EN`` in every partition and to ``SKEW_CONTROL.ENABLE``.
2. Write 1 to ``RESTARTED``.
3. Set ``HIST_EN`` and ``ENABLE`` again, and clear the histograms.
4. Measure, read the histograms, and then read ``TB_STATUS``. Discard the whole block of results if
   ``RESTARTED`` is set.

A core reset clears the flag but not the histogram bins, so treat the histograms as invalid after a
core reset (``RUNNING`` reads 0) and clear them. After a core reset, keep ``tb_sync`` low for at least
six core cycles after ``core_rst_n`` rises, so that its first rising edge is taken as the first start.

Resets
------

Each reset acts on its own domain and its outputs.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What it does
   * - ``core_rst_n``
     - Everything in the core domain returns to its reset state. The time base stops at 0,
       ``read_release`` falls, pipelines and queues are emptied, the edge FIFOs empty, ``stream_valid``
       is low, every register takes its reset value, and a register access waits. Histogram bins keep
       their counts, apart from an update that was in flight. Lanes and the register port are not reset.
   * - ``cfg_rst_n``
     - The register port's ``cfg_clk`` side returns to idle. ``reg_ack`` is low and ``reg_req`` is
       ignored. An access already passed to the core domain completes there, and its result is
       discarded.
   * - ``fwd_rst_nI``
     - Lane I's capture register and the write side of its crossing FIFO are reset, and every entry
       becomes invalid. Invalid entries read as no data, so pin I produces no records until the first
       marked word after the reset has been read. The other lanes and the core domain go on.

       The lane leaves reset at the second rising edge of ``fwd_clkI`` after ``fwd_rst_nI`` rises,
       and the word launched at that edge is the first that can be written. If it is marked, it is
       captured at the third edge and written to entry 0 at the fourth. A marked word launched at the
       first edge is ignored, and so are the words after it up to the next marked word. Because
       ``fwd_rst_nI`` is asynchronous, a rise close to a forwarded edge can count from the next edge.

No port accepts a transfer while the logic behind it is in reset. A lane word is ignored while its lane
is in reset, ``stream_valid`` stays low and ``tb_sync`` is ignored while the core is in reset, and the
register port answers as above. The first cycle after any reset ends accepts a transfer normally.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Hit and register operation on one histogram in one cycle
     - The operation enters and the hit is displaced, as in Histogram access above. The operation does
       not see the hit.
   * - Register operation while a displaced hit is held
     - The operation waits three cycles at most and may then drop a hit, as in Histogram access above.
   * - Read or clear of a bin hit in the cycle before
     - The operation sees the hit (forwarding).
   * - Hit on a bin in the cycle after a clear of it
     - The hit counts from zero.
   * - Record queue full
     - The records of the cycle that do not fit are dropped, the latest ones first, and counted in
       ``QUEUE_DROPS``. A start or restart marker of that cycle takes its place first.
   * - Edge FIFO full
     - As in Edge stream above. Dispatch, the tap and the histograms go on.
   * - Two markers before one could be sent
     - As in Edge records and full markers above.
   * - Reference and selected record in one cycle
     - The reference record counts first.
   * - Register access during a reset
     - As in Register port above.
   * - Write of 1 to a ``STATUS`` flag in the cycle that sets it
     - The flag stays set.
   * - Write of 1 to ``RESTARTED`` in the cycle that a restart sets it (revision 1)
     - The flag stays set.
   * - Write to ``RECORD_COUNT`` or a drop counter in the cycle that counts
     - The counter becomes 0 and that cycle's event is not counted.
