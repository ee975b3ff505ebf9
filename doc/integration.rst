Integration notes
=================

The Cascara-TIA tile (``tia_tile``) measures edge times on four tester pins. It sits beside the four
pin samplers and takes one 32-sample lane from each on the lane's own forwarded clock. You receive
edge records on a 128-bit valid/ready stream on ``core_clk``, and you read and clear the histograms
through a register port on ``cfg_clk``. The tile holds four instances of the pin-channel partition
(``tia_channel``) and the top's own logic with two SRAMs. Ports, registers and record formats are
specified in "Interface", and the design in "Cascara-TIA tile".

Hand-off views
--------------

``make`` builds the hand-off views from a checkout and writes them to ``build/handoff/`` (the
variable ``BUILD`` moves ``build/``). They come from the routed tile after its setup ECO, whose results
are in ``build/flow/tia_tile/results/ihp-sg13g2/tia_tile/eco/``. ``make signoff`` builds both levels
to that point first. Each Liberty view is written in an OpenROAD session that loads only its own
corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tia_tile.gds``
     - Tile layout, with the partitions' and SRAMs' layouts merged
   * - ``tia_tile.lef``
     - Tile abstract, supply pins on TopMetal2
   * - ``tia_tile_slow.lib``, ``tia_tile_typ.lib``, ``tia_tile_fast.lib``
     - Tile timing views at the three corners, from the extracted layout
   * - ``tia_tile.v``
     - Tile netlist. Each partition is an instance of ``tia_channel``, whose netlist is the
       partition's own ``6_final.v``.
   * - ``tia_tile.spef``
     - Parasitics of the tile's own nets. The partition's ``6_final.spef`` covers the inside of each
       partition.
   * - ``tia_tile_func.sdc``, ``tia_tile_shift.sdc``
     - Constraints of the functional and scan shift modes

The partition's own abstract, timing views and GDS are built by ``make tia_channel-views`` into
``build/views/tia_channel/``.

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, −40 C, with the SRAM's
view at −55 C). Timing is closed at slow, and hold also at fast.

``make tia_tile-flat`` times setup and hold across the hierarchy in both
modes at slow and fast, on both levels' netlists and SPEF. ``make tia_tile-clocks`` reports core clock
insertion and skew, and ``make tia_tile-lanes`` the skew, insertion and data spread of every lane.

Outline and pins
----------------

The four partitions stand in a row, partition 0 (``u_channel0``) at the west, all in orientation R0 and
separated by channels of 20.16 um. A strip of 8 rows (30.24 um) along the south edge holds the lane
port buffers, and a strip along the north edge holds the top's logic and its two SRAMs. The outline is
computed after synthesis of the top by ``flow/tia_tile/outline.tcl`` from the partition's abstract. The
core is four partition widths plus three channels wide, and the south strip, one partition height and
the north strip high. The north strip is the larger of the SRAM height with its halo plus a 160 um logic
band and the top's cell area at 40% utilization over the core width. The band is set by routing, not by
cell area, because every bus between the top and the partitions runs east and west through it. With the
partition at its outline of RTL freeze (892.32 by 1,330.56 um) the north strip is 309.96 um and the die
is 3,649.92 by 1,693.44 um (T7).

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Tile edge
     - Pins
     - Layer
   * - South
     - ``laneI_data[31:0]``, ``laneI_marker``, ``fwd_clkI``, ``fwd_rst_nI``, each group directly below
       partition I
     - Metal2
   * - West
     - ``tb_sync``, halfway up the north strip
     - Metal3
   * - North, centre
     - ``core_clk``, between the two SRAMs
     - Metal2
   * - North, west of the SRAMs
     - ``cfg_clk``, ``cfg_rst_n``, ``core_rst_n``, ``reg_*``, ``scan_en``, ``test_mode``, and bits 0
       to 7 and 16 to 19 of ``scan_in`` and ``scan_out``
     - Metal2
   * - North, east of the SRAMs
     - ``stream_data``, ``stream_keep``, ``stream_valid``, ``stream_ready``, and bits 8 to 15 of
       ``scan_in`` and ``scan_out``
     - Metal2
   * - East
     - none
     -

North pins stand 1.92 um apart. Take exact pin positions from the tile's abstract
(``build/handoff/tia_tile.lef``).

Lane pin order
--------------

Every lane group has the same order, west to east, with 35 pins at a pitch of 3.36 um (114.24 um in
all) and ``fwd_clkI`` in the middle. Each tile pin lies directly below the partition pin that it feeds,
so the partition's order is the same.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Slot
     - Tile pin of lane I
     - Partition pin
     - Offset from ``fwd_clkI`` (um)
   * - 0
     - ``laneI_marker``
     - ``lane_marker``
     - −57.12
   * - 1 to 16
     - ``laneI_data[0]`` to ``laneI_data[15]``
     - ``lane_data[0]`` to ``lane_data[15]``
     - −53.76 to −3.36
   * - 17
     - ``fwd_clkI``
     - ``fwd_clk``
     - 0
   * - 18 to 33
     - ``laneI_data[16]`` to ``laneI_data[31]``
     - ``lane_data[16]`` to ``lane_data[31]``
     - +3.36 to +53.76
   * - 34
     - ``fwd_rst_nI``
     - ``fwd_rst_n``
     - +57.12

Data bit b sits in slot b + 1 for b up to 15, and in slot b + 2 from 16 on. The slot s lies
(s − 17) x 3.36 um from the forwarded clock pin.

Clocks and constraints
----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Relation to ``core_clk``
   * - ``core_clk``
     - 7.518 ns (133 MHz)
     - 40 ns (25 MHz), drives every tree
     -
   * - ``fwd_clk0`` to ``fwd_clk3``
     - 7.518 ns
     - held at 0
     - Mesochronous, from the same reference
   * - ``cfg_clk``
     - 30.30 ns (33 MHz)
     - not used
     - Asynchronous

Create each clock at its source with these periods, a setup uncertainty of 0.225 ns, a hold
uncertainty of 0.05 ns, and 5% early and late derates on cells and nets, as the tile's own constraints
do. Do not declare clock groups or false paths between the forwarded clocks, ``cfg_clk`` and
``core_clk``. The tile's crossings keep their own bounds (``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``), and a clock group would remove them.

The tile may take up to 5.1 ns at the slow corner from the ``core_clk`` pin to any flop or SRAM, of
which 2.0 ns is its trunk, 2.7 ns the partition's tree and 0.4 ns reserve. Balance the other tiles and
the pattern generator to that insertion. Inside the tile each forwarded clock takes at most 2.7 ns. The
forwarded edges that launch one word on the four lanes must lie within one core period of each other.

``constraints/tia_tile.sdc`` serves both modes. Set the Tcl variable ``SIGNOFF_MODE``, or the
environment variable of that name, to ``func`` or ``shift`` before you read it. Without it you get the
flow's mode, which is ``func`` with ``scan_en`` left free. The file sources the SDC procedures of the
project's sign-off command, which place each core and configuration port budget against the mean
arrival of its clock at the tile's registers, not at the tile pin. The lane budgets count from the
forwarded clock at the tile pin. The tile assumes an ``sg13g2_buf_4`` driving each input and a 10 fF
load on each output.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Ports
     - Clock
     - Budget in mode ``func``
   * - ``laneI_data``, ``laneI_marker``
     - ``fwd_clkI``
     - Data valid from 0.8 ns (min) to 3.0 ns (max) after the rising edge at the tile pins
   * - ``stream_data``, ``stream_keep``, ``stream_valid``
     - ``core_clk``
     - Output delay 3.4 ns
   * - ``stream_ready``
     - ``core_clk``
     - Input delay 3.0 ns
   * - ``tb_sync``
     - ``core_clk``
     - Input delay 4.1 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - Input delay 12 ns
   * - ``reg_rdata``, ``reg_ack``
     - ``cfg_clk``
     - Output delay 12 ns
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - Input and output delay 4.0 ns, in both modes
   * - ``core_rst_n``, ``cfg_rst_n``
     - asynchronous
     - Pin to synchronizer at most 3.0 ns inside the tile
   * - ``fwd_rst_nI``
     - asynchronous
     - Pin to partition at most 1.0 ns, and 3.0 ns inside the partition
   * - ``scan_en``, ``test_mode``
     - static
     - Not timed in mode ``func``, where both must be 0

Every minimum input and output delay is 0, apart from the lanes. In mode ``shift`` every core and
configuration port takes 4.0 ns on ``core_clk``, and the lanes are not timed.

In mode ``shift``, ``test_mode`` and ``scan_en`` are 1 and ``core_clk`` runs at 40 ns. A test clock mux
at the root of each forwarded clock tree (in the partitions) and of the ``cfg_clk`` tree (in the top)
then selects ``core_clk``. The shift constraints hold ``fwd_clk0`` to ``fwd_clk3`` at 0, so keep the
forwarded clocks stopped during shift.

Resets and start-up
-------------------

Each clock domain has its own active-low reset. Assertion is asynchronous and release goes through a
two-stage synchronizer in the domain. What a reset of one domain alone does is specified in
"Interface" (Resets).

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Reset
     - Domain
     - Release
   * - ``core_rst_n``
     - ``core_clk``, top and all four partitions
     - Synchronizer in the top, then one register in the top and one in each partition, so the whole
       core domain leaves reset at one edge
   * - ``cfg_rst_n``
     - Register port front end on ``cfg_clk``
     - Synchronizer in the top
   * - ``fwd_rst_nI``
     - Lane I capture register and the write side of its crossing FIFO
     - Synchronizer in partition I, on ``fwd_clkI``

The resets may be released in any order, each with its clock running. A register access made while the
core domain is in reset waits until the reset ends. Start the tile as follows.

1. Hold every reset low, with ``test_mode``, ``scan_en`` and ``tb_sync`` at 0, while the clocks start.
2. Release ``core_rst_n`` and ``cfg_rst_n``. A ``tb_sync`` that is already high when the core reset
   ends does not start the time base.
3. Through the register port, clear every histogram with ``CLEAR_ALL``, because the bins hold no
   defined value after power-up. Write ``TB_START_LOW``, ``TB_START_HIGH`` and ``RELEASE_COUNT``.
4. Release each ``fwd_rst_nI`` before its sampler launches the marked word w0 (below), early enough for
   its two-stage synchronizer. After a lane reset nothing is written until the first marked word.
5. Raise ``tb_sync``. ``TB_STATUS.RELEASED`` shows when the reads have started.

Time base and release count
---------------------------

The chip's sync starts the time base through ``tb_sync``. Let e be the first core edge that samples
``tb_sync`` high after a low. The count takes ``TB_START`` at edge e + 1, and each crossing FIFO reads
its first word, from entry 0, at edge e + ``RELEASE_COUNT`` + 4. That word carries the count
``TB_START`` + ``RELEASE_COUNT``, and word w0 + k carries ``TB_START`` + ``RELEASE_COUNT`` + k on every
lane.

The release rule in "Cascara-TIA tile" (Crossing and release) places that read. Let t be the time at
which the latest of the four lanes launches the marked word w0 at its pins. The first read must be the
first core edge at or after t + 2 x 7.518 + 4.7 ns. Program the count as follows.

1. Find t from the samplers' start-up against edge e, for the latest lane.
2. Find the first core edge e + m at or after t + 19.736 ns.
3. Write ``RELEASE_COUNT`` = m − 4. If m is below 4, use the next marked word, eight periods later,
   which adds 8 to m.

Worked example. Take edge e at time 0, and let the samplers launch w0 between 35.2 ns (earliest lane)
and 40.0 ns (latest lane), which lies within one period. Then t + 19.736 ns is 59.736 ns. Edge e + 7
at 52.626 ns is too early, and edge e + 8 at 60.144 ns is the first read, so ``RELEASE_COUNT`` is 4.
The read comes 2.68 periods after the latest launch and 3.32 after the earliest, inside the 2.63 to
3.63 and at most 4.63 periods that the latency budget assumes. The records of w0 carry the count
``TB_START`` + 4.

``RELEASE_COUNT`` is 16 after reset, and it must be written before ``tb_sync`` rises. Once the reads
have started they run until the next core reset. A later rising edge on ``tb_sync`` restarts the count
from ``TB_START`` but does not move the reads, so a new release count takes a core reset.

Register port and records
-------------------------

The register port uses a four-phase request/acknowledge handshake on ``cfg_clk``, and an access takes
about 10 ``cfg_clk`` cycles. The protocol, the address map and every register are in "Interface"
(Register port, Address map, Tile registers, Partition registers, Histogram access). What happens when
requests meet on one resource is in "Interface" (Requests that meet).

Each edge record carries the low 23 bits of the time base. Your receiver rebuilds the full 48-bit count
for each pin from the full markers and the records, with the rule in "Interface" (Edge records and full
markers, Full time). ``stream_ready`` may be low for any number of cycles. Records that then find an
edge FIFO full are dropped from the stream and counted, and a full marker always precedes the next
record ("Interface", Edge stream).

Supplies
--------

The tile has one supply pair, ``VDD`` and ``VSS``. Its supply pins are TopMetal2 straps across the
whole tile, 5.0 um wide and repeating every 75.6 um in the layer's horizontal direction. They are joined
to the partitions' TopMetal1 supply pins, and through TopMetal1 and Metal5 to the cells and the SRAMs.
Signals inside the tile route up to TopMetal2, so leave no chip routing over the tile.

The static drop allowed on each rail is 3%, split into 2.0% inside each partition, from its TopMetal1
pins, and 1.0% in the tile, from its TopMetal2 pins, because the drops add. The drop of the chip's grid
up to the tile's TopMetal2 pins comes on top of this. Neither figure has been measured yet.

Scan
----

The tile has 20 full-scan chains, four in each partition and four in the top. SRAMs are outside the
chains, and a lockup latch sits wherever a chain changes clock domain.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - ``scan_in``, ``scan_out`` bits
     - Chains of
     - Clock domains
   * - 0 to 3
     - ``u_channel0``
     - Bit 0 begins with the ``fwd_clk0`` flops (capture register, then FIFO entries) and continues on
       ``core_clk``. Bits 1 to 3 are on ``core_clk``.
   * - 4 to 7
     - ``u_channel1``
     - As above, with ``fwd_clk1`` at the head of bit 4
   * - 8 to 11
     - ``u_channel2``
     - As above, with ``fwd_clk2`` at the head of bit 8
   * - 12 to 15
     - ``u_channel3``
     - As above, with ``fwd_clk3`` at the head of bit 12
   * - 16 to 19
     - top
     - Bit 16 carries the ``cfg_clk`` flops in its middle. Every top chain begins and ends on
       ``core_clk``.

Shift with ``test_mode`` and ``scan_en`` at 1 and ``core_clk`` at 40 ns. ``scan_en`` also enables every
clock gate, and ``test_mode`` holds every reset tree inactive, so the reset pins do not disturb a
shift. The flow stitches the chains after placement and writes each level's chain order to
``scan_chains.tsv`` in its results folder, with one line for each flop or lockup latch giving its chain,
position, instance, kind and clock domain. Every chain ends on a flop with an asynchronous reset and
never on a synchronizer's first stage, so each ``scan_out`` bit is 0 after reset in the layout as well.
In the RTL every ``scan_out`` bit is 0.

Known limitations
-----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Consequence
   * - A selected pin that leads the reference pin by more than the records dispatched in its cycle
     - The selected edge pairs with the reference's previous edge. Choose as reference the pin that
       leads.
   * - A full marker owed after a drop, in the cycles right after a restart of the time base
     - The marker takes its high bits from the new time base while the records still in the pipeline
       carry counts of the old one, so it can be wrong for those few records.
   * - Histogram bins after power-up
     - Undefined until cleared. A core reset keeps the counts, apart from an update in flight.
   * - More than three transitions in one word
     - The three of lowest index are kept and ``STATUS.EXCESS`` is set.
   * - Bursts beyond the traffic envelope
     - The record queue drops the latest records and counts them in ``QUEUE_DROPS``. A lost record
       changes the next period.
   * - A lane reset in mid-traffic
     - The pin gives no records until the first marked word after the reset has been read.
   * - Hand-off views
     - The tile abstract and Liberty are not built, and no routed view exists yet.
   * - Clock, lane and IR-drop figures
     - Not measured yet. The README's table lists every target against its result.
