Integration notes
=================

The Cascara-TIA tile (``tia_tile``) measures edge times on four tester pins. It sits beside the four
pin samplers and takes one 32-sample lane from each on the lane's own forwarded clock. You receive
edge records on a 128-bit valid/ready stream on ``core_clk``, and you read and clear the histograms
through a register port on ``cfg_clk``. The tile holds four instances of the pin-channel partition
(``tia_channel``) and the top's own logic with two SRAMs. Ports, registers and record formats are
specified in "Interface", and the design in "Cascara-TIA tile".

The figures in these notes come from runs P16 (partition) and T14 (tile), the ``make signoff`` of
release 2.0 (commit 1e87a3a) in a clean clone, and from the latency targets run on that build
afterwards, unless a section names another run. The outlines and the clock sections give P22 and T20,
the ``make signoff`` of commit 1e04243 with the repaired markers, the banked record queue and the
bounded histogram access, the tile tree that shares its trunk root, the partition's balancing by
subtrees and its larger outline, because their skew figures are taken with common-path pessimism
removed. They are not a release. "Revision 1" compares release 1.1 with release 1.0.
The run records are in ``runs/``.

Revision 1
----------

Revision 1 changes two registers and nothing else at the ports, in the partitions, in the stream, in
the histograms or in the latency.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Register
     - Change
   * - ``ID`` (0x0000)
     - Bits 15:8 ``REVISION`` read 0x01, so ``ID`` reads 0x71A0_01TT. Release 1.0 reads 0x00 there.
       Identify the tile by bits 31:16 alone.
   * - ``TB_STATUS`` (0x0006)
     - Bit 2 ``RESTARTED`` is set by a rising edge of ``tb_sync`` that restarts a running time base,
       and cleared by writing 1 to it. Bits 0 and 1 stay read-only.

For software, read ``REVISION`` before you rely on ``RESTARTED``, since a release 1.0 tile reads bit 2
as 0 whatever happens. A restart does not reset the period histograms' previous edge or the skew
unit's reference, so follow the procedure in "Interface" (Time base and release) to keep intervals
taken across a restart out of a block of results. The flag does not say where in the stream the
restart fell. After a core reset, which clears the flag, keep ``tb_sync`` low for six core cycles.

For integration, the layout is release 1.0's with 18 cells added in the top's register block, placed
in free sites without moving any cell (release 1.1, commit ae2a75b, flow variant ``rev1``). The
hand-off views come from it. The following was compared with release 1.0's views and flat checks,
both written from the same build.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - View or figure
     - Revision 1 against release 1.0
   * - Abstract (``tia_tile.lef``), lane pin order
     - Identical, byte for byte (compared in release 1.1's build), so the pins, their order and their
       antenna figures are unchanged
   * - Timing views
     - Arcs differ by at most 31 ps at slow, 17 ps at typical and 9 ps at fast (the worst is the hold
       arc of ``reg_wdata[31]``), from the new wiring and the extraction of the nets around it
   * - Lane figures (skew, insertion, data spread, every bit)
     - Identical at slow and fast
   * - Core clock insertion and skew
     - 4.296 ns and 0.677 ns at slow (release 1.0: 4.295 ns and 0.676 ns). The flag flop is one more
       sink on a leaf of the core clock tree.
   * - Scan chains
     - The flag flop is on chain 16 (``scan_in[16]``), ahead of ``u_tile_csr/access_done``, which
       lengthens it from 496 to 497 flops. The other chains are unchanged.
   * - Setup and hold at sign-off
     - Unchanged at +0.143 ns and +0.111 ns
   * - Pin-to-record latency
     - Release 1.0's latency table (run T9) held for revision 1 cell for cell, on its RTL, its routed
       netlist and with SDF at slow and fast (run R3, a rebuild of R2's layout)

Revision 2
----------

Revision 2 is a new set of base layers for both levels, so that a fix found later can be made in
metal alone. Its ports, registers, stream, histograms and latency are revision 1's, except that
``ID.REVISION`` reads 0x02, so ``ID`` reads 0x71A0_02TT.

For software, read ``REVISION`` as before. A value of 0x02 or more has every revision 1 register, and
a later metal-only change raises it by moving the bits' ties.

For integration, both outlines grow for the spare cells. Release 2.0's partition die is 897.12 by
1,338.12 um (release 1.1: 892.32 by 1,330.56 um) and its tile 3,669.12 by 1,701.00 um (release
1.1: 3,649.92 by 1,693.44 um). On ``main`` the repaired design's partition takes the largest 2:3
outline within its goal, 898.08 by 1,341.90 um, and the tile 3,672.96 by 1,704.78 um (P22, T20). Every tile and partition pin keeps its edge and its order along it
(``make handoff-pins`` compares both abstracts with release 1.1's), while pin coordinates move with the
outlines. The channels stay 20.16 um and the south and north strips 30.24 and 309.96 um.

The pin-to-record latency is that of the earlier releases. In every phase set, run and pin, T14 gives
the cycles that T9 gave, and only the boundary phases of sets 2 and 3 in the SDF runs moved (by 64 ps,
with the clock insertion).

Spare cells
~~~~~~~~~~~

A spare group holds two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_1``, one
``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_xor2_1`` and ``sg13g2_buf_4``, a scan flop
``sg13g2_sdfrbpq_1`` and an antenna diode ``sg13g2_antennanp``, with every input tied low by three
``sg13g2_tielo`` cells of seven loads each and every output open. The group's cells sit abutted in
two rows of about 32 um. Its flop is clocked by ``core_clk`` on an ungated leaf, reset by the core
reset tree and stitched into a scan chain, so a metal change can use it without touching a tree, a
reset or a chain.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Level
     - Groups
     - Other spare cells
   * - ``tia_channel`` (each of the four instances)
     - 21: 12 on a 4 by 3 grid over the main region, 3 in each side column beside the SRAM strips,
       3 in the histogram channel between the period and jitter strips
     - ``u_fwd_spare``: two flops on the forwarded clock's FIFO branch with the lane reset, beside
       the lane capture group
   * - ``tia_tile`` top
     - 31: 10 on a 5 by 2 grid west of the SRAM pair and 10 east of it, 6 in the band under the
       SRAMs, 1 in the gap between them, and 1 in the south strip east of each lane group's port
       buffers
     - ``u_cfg_spare``: two flops on ``cfg_clk`` with the register port's reset, beside the register
       port's pins; ``u_revision_ties``: 16 tie cells as 8 abutted pairs next to it

``make`` writes each spare group, spare flop pair and revision tie pair with its box and cells to
``build/handoff/spare_cells_tia_channel.txt`` and ``spare_cells_tia_tile.txt``. Partition
coordinates are inside the partition's outline. No logic cell of either level lies more than 200 um
from a group (161.4 um in the partition, P16; 146.1 um in the top, T14 after placement), except the
repeaters that the top's flow puts on the nets of the south strip's spare flops.

A metal-only change connects spare cells by metal and cuts their ties. Its antenna repair may only
connect a group's diode or move wires between layers, because any new cell would change the base
layers. A revision bit moves by connecting its net to the other tie of its pair.

Hand-off views
--------------

``make`` (target ``views``) writes the hand-off views of the routed tile to ``build/handoff/`` (the
variable ``BUILD`` moves ``build/``). They come from the routed tile after its setup ECO, whose
results are in ``build/flow/tia_tile/results/ihp-sg13g2/tia_tile/eco/``. The target does not build the
layout. ``make signoff`` builds both levels to that point and then writes the views. You can also run
``make tia_channel-gds`` and then ``make tia_tile-eco`` before ``make``. Each Liberty view is written
in an OpenROAD session that loads only its own corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tia_tile.gds``
     - Tile layout, with the partitions' and SRAMs' layouts merged
   * - ``tia_tile.lef``
     - Tile abstract, all routing layers blocked, supply pins on TopMetal2, antenna figures on the
       signal pins
   * - ``tia_tile_slow.lib``, ``tia_tile_typ.lib``, ``tia_tile_fast.lib``
     - Tile timing views at the three corners, from the extracted layout in mode ``func``, with each
       clock counted from an ideal edge at its tile pin
   * - ``tia_tile.v``
     - Tile netlist. Each partition is an instance of ``tia_channel``, whose netlist is the
       partition's own ``6_final.v``.
   * - ``tia_tile.spef``
     - Parasitics of the tile's own nets, nominal extraction. The partition's ``6_final.spef`` covers
       the inside of each partition.
   * - ``tia_tile_func.sdc``, ``tia_tile_shift.sdc``
     - Constraints of the functional and scan shift modes, with all computed budgets resolved, so
       that they need no project script

The partition's abstract, timing views and GDS are built by ``make tia_channel-views`` into
``build/views/tia_channel/``.

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, −40 C, with the SRAM's
view at −55 C). Timing is closed at slow, and hold also at fast. Sign-off scales the extracted
capacitance by 1.12 at slow and 0.88 at fast, with resistance unscaled. The timing views and the flat
checks below read the SPEF files with the same scales, so apply them too when you time the tile from
``tia_tile.spef``.

Every signal pin of the abstract carries antenna figures, written from the routed database. The gate
area (``ANTENNAGATEAREA`` under ``ANTENNAMODEL OXIDE1``) and the diffusion area (``ANTENNADIFFAREA``)
are summed over the cell pins on the pin's net inside the tile, antenna diodes included. The partial
metal and cut areas (``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA``) are given by layer from
the net's routed wires, without the router's patch rectangles. Your chip's antenna repair and check
therefore see the gates and diodes behind each tile pin.

``make tia_tile-flat`` times setup and hold across the hierarchy in both modes at slow and fast, on both
levels' routed netlists (written with their antenna diodes) and their extraction. ``make
tia_tile-clocks`` gives the core clock figures and ``make tia_tile-lanes`` the lane figures described
below.

Comparison with the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-compare`` holds the views to the layout that they come from and writes its reports to
``build/handoff_compare/``. Each Liberty view is compared with flat timing of the tile at its corner,
which is the tile's netlist and parasitics with the routed partition's netlist and parasitics in each of
the four instances. The partition's views are not used, and the comparison therefore covers them as
well. For each clock and check, the three ports with least slack under the tile's constraints are
compared on both data edges. Flat timing is taken as the views are written, in mode ``func``,
without derates or clock source latency, with the clock pins undriven and the data inputs driven by
``sg13g2_buf_4``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - View figure
     - Flat figure
   * - Input setup
     - ``setup_rising`` constraint
     - Data delay from the pin less clock latency, plus the flop's setup time
   * - Input hold
     - ``hold_rising`` constraint
     - Clock latency less data delay from the pin, plus the flop's hold time
   * - Clock to output
     - ``rising_edge`` table at the port's 10 fF load plus the view pin's capacitance
     - Latest arrival at the port after the clock edge at its pin

A view passes when every compared figure lies within 20 ps of flat timing. The tolerance is under half
of the 0.05 ns hold uncertainty, because that uncertainty is the only margin that a hold analysis at the
chip keeps at the tile's ports. The abstract passes when its macro name and size match the die, every
block pin appears in it with its direction, layer and rectangles, the supply pins lie on TopMetal2 with
the layout's TopMetal2 rectangles, and it has no pin that the layout lacks. The same target traces the
140 lane pins (Lane pin order below). The comparison of T14 with P16 in each instance gave the following
results.

.. Generated by scripts/handoff_tables.tcl from the reports of make handoff-compare

.. list-table:: Timing views of T14 with P16 in each instance against flat timing in mode func, tolerance 0.020 ns
   :header-rows: 1

   * - Corner
     - Check
     - Arcs compared
     - Largest difference, view less flat (ns)
     - At port
   * - slow
     - Input setup
     - 34
     - +0.0031
     - ``lane2_data[0]`` (fwd_clk2)
   * - slow
     - Input hold
     - 34
     - -0.0030
     - ``lane0_data[29]`` (fwd_clk0)
   * - slow
     - Clock to output
     - 12
     - -0.0005
     - ``stream_data[85]`` (core_clk)
   * - typical
     - Input setup
     - 34
     - +0.0014
     - ``lane0_data[0]`` (fwd_clk0)
   * - typical
     - Input hold
     - 34
     - -0.0013
     - ``lane0_data[29]`` (fwd_clk0)
   * - typical
     - Clock to output
     - 12
     - -0.0006
     - ``stream_data[85]`` (core_clk)
   * - fast
     - Input setup
     - 34
     - +0.0011
     - ``lane2_data[0]`` (fwd_clk2)
   * - fast
     - Input hold
     - 34
     - -0.0010
     - ``lane0_data[29]`` (fwd_clk0)
   * - fast
     - Clock to output
     - 12
     - -0.0006
     - ``stream_data[88]`` (core_clk)

The abstract matched the layout with no mismatch. The macro is 3,669.120 by 1,701.000 um, as the die,
and the comparison covered 404 signal pins and 46 supply shapes on TopMetal2. All 140 lane pins lay
in their slots. Each figure above is within 3.1 ps of flat timing, against the 20 ps tolerance.

The comparison leaves out the following:

* the scan ports, since the views are written in mode ``func``, where ``scan_en`` holds every chain in
  capture and the scan ports carry no data,
* output hold, since the views carry only the latest clock-to-output delay,
* paths under a ``set_max_delay`` bound (the resets and the crossings), which are held to the bound
  and not to a clock edge,
* every port beyond the three with least slack for each clock and check,
* the antenna figures of the abstract,
* the shift-mode constraints, the GDS, the netlist and the SPEF.

Outline and pins
----------------

The four partitions stand in a row, partition 0 (``u_channel0``) at the west, all in orientation R0 and
separated by channels of 20.16 um. A strip of 8 rows (30.24 um) along the south edge holds the lane
port buffers, and a strip along the north edge holds the top's logic and its two SRAMs. The outline is
computed after synthesis of the top. ``make tia_tile-outline`` runs ``flow/tia_tile/outline.tcl``,
which reads the partition's size from its abstract and the top's cells from the synthesized netlist, and
writes the die and core boxes to ``outline.mk`` in the tile's work folder (``build/flow/tia_tile/``).
The tile's flow settings read that file, and a changed outline restarts the floorplan. The core is four
partition widths plus three channels wide, and the south strip, one partition height and the north
strip high. The north strip takes the larger of two heights, rounded up to whole rows. One is the SRAM
height with its halo plus a 160 um logic band. The other is the height at which the top's expected cells
(synthesized cells plus 18% for trees and repairs, scan flops, port buffers and 200 hold cells) fill
the strip beside the SRAMs to 40%. The band is set by routing, not by cell area, because every bus
between the top and the partitions runs east and west through it. Margins of 10.08 um (whole sites) and
11.34 um (whole rows) surround the core. With revision 2's partition (897.12 by 1,338.12 um) the north
strip is 309.96 um and the die is 3,669.12 by 1,701.00 um (T14). With the partition on ``main`` (898.08
by 1,341.90 um) the die is 3,672.96 by 1,704.78 um (T20).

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

``make handoff-compare`` traces each lane pin of the layout through its port buffer to the partition
pin that it feeds, checks its slot, and writes all 140 lane pins west to east to
``build/handoff_compare/lane_pins.tsv``. The table below is generated from that file for T14. It gives
each pin's port, its layer, the position of its centre from the die's lower left corner (x and y in um),
the partition instance and pin that it feeds, and its slot in the group.

.. Generated by scripts/handoff_tables.tcl from the reports of make handoff-compare

======================  =======  =========  =======  ================  ===================  ====
Port                    Layer    x (um)     y (um)   Partition         Partition pin        Slot
======================  =======  =========  =======  ================  ===================  ====
``lane0_marker``        Metal2   401.760    0.500    ``u_channel0``    ``lane_marker``      0
``lane0_data[0]``       Metal2   405.120    0.500    ``u_channel0``    ``lane_data[0]``     1
``lane0_data[1]``       Metal2   408.480    0.500    ``u_channel0``    ``lane_data[1]``     2
``lane0_data[2]``       Metal2   411.840    0.500    ``u_channel0``    ``lane_data[2]``     3
``lane0_data[3]``       Metal2   415.200    0.500    ``u_channel0``    ``lane_data[3]``     4
``lane0_data[4]``       Metal2   418.560    0.500    ``u_channel0``    ``lane_data[4]``     5
``lane0_data[5]``       Metal2   421.920    0.500    ``u_channel0``    ``lane_data[5]``     6
``lane0_data[6]``       Metal2   425.280    0.500    ``u_channel0``    ``lane_data[6]``     7
``lane0_data[7]``       Metal2   428.640    0.500    ``u_channel0``    ``lane_data[7]``     8
``lane0_data[8]``       Metal2   432.000    0.500    ``u_channel0``    ``lane_data[8]``     9
``lane0_data[9]``       Metal2   435.360    0.500    ``u_channel0``    ``lane_data[9]``     10
``lane0_data[10]``      Metal2   438.720    0.500    ``u_channel0``    ``lane_data[10]``    11
``lane0_data[11]``      Metal2   442.080    0.500    ``u_channel0``    ``lane_data[11]``    12
``lane0_data[12]``      Metal2   445.440    0.500    ``u_channel0``    ``lane_data[12]``    13
``lane0_data[13]``      Metal2   448.800    0.500    ``u_channel0``    ``lane_data[13]``    14
``lane0_data[14]``      Metal2   452.160    0.500    ``u_channel0``    ``lane_data[14]``    15
``lane0_data[15]``      Metal2   455.520    0.500    ``u_channel0``    ``lane_data[15]``    16
``fwd_clk0``            Metal2   458.880    0.500    ``u_channel0``    ``fwd_clk``          17
``lane0_data[16]``      Metal2   462.240    0.500    ``u_channel0``    ``lane_data[16]``    18
``lane0_data[17]``      Metal2   465.600    0.500    ``u_channel0``    ``lane_data[17]``    19
``lane0_data[18]``      Metal2   468.960    0.500    ``u_channel0``    ``lane_data[18]``    20
``lane0_data[19]``      Metal2   472.320    0.500    ``u_channel0``    ``lane_data[19]``    21
``lane0_data[20]``      Metal2   475.680    0.500    ``u_channel0``    ``lane_data[20]``    22
``lane0_data[21]``      Metal2   479.040    0.500    ``u_channel0``    ``lane_data[21]``    23
``lane0_data[22]``      Metal2   482.400    0.500    ``u_channel0``    ``lane_data[22]``    24
``lane0_data[23]``      Metal2   485.760    0.500    ``u_channel0``    ``lane_data[23]``    25
``lane0_data[24]``      Metal2   489.120    0.500    ``u_channel0``    ``lane_data[24]``    26
``lane0_data[25]``      Metal2   492.480    0.500    ``u_channel0``    ``lane_data[25]``    27
``lane0_data[26]``      Metal2   495.840    0.500    ``u_channel0``    ``lane_data[26]``    28
``lane0_data[27]``      Metal2   499.200    0.500    ``u_channel0``    ``lane_data[27]``    29
``lane0_data[28]``      Metal2   502.560    0.500    ``u_channel0``    ``lane_data[28]``    30
``lane0_data[29]``      Metal2   505.920    0.500    ``u_channel0``    ``lane_data[29]``    31
``lane0_data[30]``      Metal2   509.280    0.500    ``u_channel0``    ``lane_data[30]``    32
``lane0_data[31]``      Metal2   512.640    0.500    ``u_channel0``    ``lane_data[31]``    33
``fwd_rst_n0``          Metal2   516.000    0.500    ``u_channel0``    ``fwd_rst_n``        34
``lane1_marker``        Metal2   1319.040   0.500    ``u_channel1``    ``lane_marker``      0
``lane1_data[0]``       Metal2   1322.400   0.500    ``u_channel1``    ``lane_data[0]``     1
``lane1_data[1]``       Metal2   1325.760   0.500    ``u_channel1``    ``lane_data[1]``     2
``lane1_data[2]``       Metal2   1329.120   0.500    ``u_channel1``    ``lane_data[2]``     3
``lane1_data[3]``       Metal2   1332.480   0.500    ``u_channel1``    ``lane_data[3]``     4
``lane1_data[4]``       Metal2   1335.840   0.500    ``u_channel1``    ``lane_data[4]``     5
``lane1_data[5]``       Metal2   1339.200   0.500    ``u_channel1``    ``lane_data[5]``     6
``lane1_data[6]``       Metal2   1342.560   0.500    ``u_channel1``    ``lane_data[6]``     7
``lane1_data[7]``       Metal2   1345.920   0.500    ``u_channel1``    ``lane_data[7]``     8
``lane1_data[8]``       Metal2   1349.280   0.500    ``u_channel1``    ``lane_data[8]``     9
``lane1_data[9]``       Metal2   1352.640   0.500    ``u_channel1``    ``lane_data[9]``     10
``lane1_data[10]``      Metal2   1356.000   0.500    ``u_channel1``    ``lane_data[10]``    11
``lane1_data[11]``      Metal2   1359.360   0.500    ``u_channel1``    ``lane_data[11]``    12
``lane1_data[12]``      Metal2   1362.720   0.500    ``u_channel1``    ``lane_data[12]``    13
``lane1_data[13]``      Metal2   1366.080   0.500    ``u_channel1``    ``lane_data[13]``    14
``lane1_data[14]``      Metal2   1369.440   0.500    ``u_channel1``    ``lane_data[14]``    15
``lane1_data[15]``      Metal2   1372.800   0.500    ``u_channel1``    ``lane_data[15]``    16
``fwd_clk1``            Metal2   1376.160   0.500    ``u_channel1``    ``fwd_clk``          17
``lane1_data[16]``      Metal2   1379.520   0.500    ``u_channel1``    ``lane_data[16]``    18
``lane1_data[17]``      Metal2   1382.880   0.500    ``u_channel1``    ``lane_data[17]``    19
``lane1_data[18]``      Metal2   1386.240   0.500    ``u_channel1``    ``lane_data[18]``    20
``lane1_data[19]``      Metal2   1389.600   0.500    ``u_channel1``    ``lane_data[19]``    21
``lane1_data[20]``      Metal2   1392.960   0.500    ``u_channel1``    ``lane_data[20]``    22
``lane1_data[21]``      Metal2   1396.320   0.500    ``u_channel1``    ``lane_data[21]``    23
``lane1_data[22]``      Metal2   1399.680   0.500    ``u_channel1``    ``lane_data[22]``    24
``lane1_data[23]``      Metal2   1403.040   0.500    ``u_channel1``    ``lane_data[23]``    25
``lane1_data[24]``      Metal2   1406.400   0.500    ``u_channel1``    ``lane_data[24]``    26
``lane1_data[25]``      Metal2   1409.760   0.500    ``u_channel1``    ``lane_data[25]``    27
``lane1_data[26]``      Metal2   1413.120   0.500    ``u_channel1``    ``lane_data[26]``    28
``lane1_data[27]``      Metal2   1416.480   0.500    ``u_channel1``    ``lane_data[27]``    29
``lane1_data[28]``      Metal2   1419.840   0.500    ``u_channel1``    ``lane_data[28]``    30
``lane1_data[29]``      Metal2   1423.200   0.500    ``u_channel1``    ``lane_data[29]``    31
``lane1_data[30]``      Metal2   1426.560   0.500    ``u_channel1``    ``lane_data[30]``    32
``lane1_data[31]``      Metal2   1429.920   0.500    ``u_channel1``    ``lane_data[31]``    33
``fwd_rst_n1``          Metal2   1433.280   0.500    ``u_channel1``    ``fwd_rst_n``        34
``lane2_marker``        Metal2   2236.320   0.500    ``u_channel2``    ``lane_marker``      0
``lane2_data[0]``       Metal2   2239.680   0.500    ``u_channel2``    ``lane_data[0]``     1
``lane2_data[1]``       Metal2   2243.040   0.500    ``u_channel2``    ``lane_data[1]``     2
``lane2_data[2]``       Metal2   2246.400   0.500    ``u_channel2``    ``lane_data[2]``     3
``lane2_data[3]``       Metal2   2249.760   0.500    ``u_channel2``    ``lane_data[3]``     4
``lane2_data[4]``       Metal2   2253.120   0.500    ``u_channel2``    ``lane_data[4]``     5
``lane2_data[5]``       Metal2   2256.480   0.500    ``u_channel2``    ``lane_data[5]``     6
``lane2_data[6]``       Metal2   2259.840   0.500    ``u_channel2``    ``lane_data[6]``     7
``lane2_data[7]``       Metal2   2263.200   0.500    ``u_channel2``    ``lane_data[7]``     8
``lane2_data[8]``       Metal2   2266.560   0.500    ``u_channel2``    ``lane_data[8]``     9
``lane2_data[9]``       Metal2   2269.920   0.500    ``u_channel2``    ``lane_data[9]``     10
``lane2_data[10]``      Metal2   2273.280   0.500    ``u_channel2``    ``lane_data[10]``    11
``lane2_data[11]``      Metal2   2276.640   0.500    ``u_channel2``    ``lane_data[11]``    12
``lane2_data[12]``      Metal2   2280.000   0.500    ``u_channel2``    ``lane_data[12]``    13
``lane2_data[13]``      Metal2   2283.360   0.500    ``u_channel2``    ``lane_data[13]``    14
``lane2_data[14]``      Metal2   2286.720   0.500    ``u_channel2``    ``lane_data[14]``    15
``lane2_data[15]``      Metal2   2290.080   0.500    ``u_channel2``    ``lane_data[15]``    16
``fwd_clk2``            Metal2   2293.440   0.500    ``u_channel2``    ``fwd_clk``          17
``lane2_data[16]``      Metal2   2296.800   0.500    ``u_channel2``    ``lane_data[16]``    18
``lane2_data[17]``      Metal2   2300.160   0.500    ``u_channel2``    ``lane_data[17]``    19
``lane2_data[18]``      Metal2   2303.520   0.500    ``u_channel2``    ``lane_data[18]``    20
``lane2_data[19]``      Metal2   2306.880   0.500    ``u_channel2``    ``lane_data[19]``    21
``lane2_data[20]``      Metal2   2310.240   0.500    ``u_channel2``    ``lane_data[20]``    22
``lane2_data[21]``      Metal2   2313.600   0.500    ``u_channel2``    ``lane_data[21]``    23
``lane2_data[22]``      Metal2   2316.960   0.500    ``u_channel2``    ``lane_data[22]``    24
``lane2_data[23]``      Metal2   2320.320   0.500    ``u_channel2``    ``lane_data[23]``    25
``lane2_data[24]``      Metal2   2323.680   0.500    ``u_channel2``    ``lane_data[24]``    26
``lane2_data[25]``      Metal2   2327.040   0.500    ``u_channel2``    ``lane_data[25]``    27
``lane2_data[26]``      Metal2   2330.400   0.500    ``u_channel2``    ``lane_data[26]``    28
``lane2_data[27]``      Metal2   2333.760   0.500    ``u_channel2``    ``lane_data[27]``    29
``lane2_data[28]``      Metal2   2337.120   0.500    ``u_channel2``    ``lane_data[28]``    30
``lane2_data[29]``      Metal2   2340.480   0.500    ``u_channel2``    ``lane_data[29]``    31
``lane2_data[30]``      Metal2   2343.840   0.500    ``u_channel2``    ``lane_data[30]``    32
``lane2_data[31]``      Metal2   2347.200   0.500    ``u_channel2``    ``lane_data[31]``    33
``fwd_rst_n2``          Metal2   2350.560   0.500    ``u_channel2``    ``fwd_rst_n``        34
``lane3_marker``        Metal2   3153.600   0.500    ``u_channel3``    ``lane_marker``      0
``lane3_data[0]``       Metal2   3156.960   0.500    ``u_channel3``    ``lane_data[0]``     1
``lane3_data[1]``       Metal2   3160.320   0.500    ``u_channel3``    ``lane_data[1]``     2
``lane3_data[2]``       Metal2   3163.680   0.500    ``u_channel3``    ``lane_data[2]``     3
``lane3_data[3]``       Metal2   3167.040   0.500    ``u_channel3``    ``lane_data[3]``     4
``lane3_data[4]``       Metal2   3170.400   0.500    ``u_channel3``    ``lane_data[4]``     5
``lane3_data[5]``       Metal2   3173.760   0.500    ``u_channel3``    ``lane_data[5]``     6
``lane3_data[6]``       Metal2   3177.120   0.500    ``u_channel3``    ``lane_data[6]``     7
``lane3_data[7]``       Metal2   3180.480   0.500    ``u_channel3``    ``lane_data[7]``     8
``lane3_data[8]``       Metal2   3183.840   0.500    ``u_channel3``    ``lane_data[8]``     9
``lane3_data[9]``       Metal2   3187.200   0.500    ``u_channel3``    ``lane_data[9]``     10
``lane3_data[10]``      Metal2   3190.560   0.500    ``u_channel3``    ``lane_data[10]``    11
``lane3_data[11]``      Metal2   3193.920   0.500    ``u_channel3``    ``lane_data[11]``    12
``lane3_data[12]``      Metal2   3197.280   0.500    ``u_channel3``    ``lane_data[12]``    13
``lane3_data[13]``      Metal2   3200.640   0.500    ``u_channel3``    ``lane_data[13]``    14
``lane3_data[14]``      Metal2   3204.000   0.500    ``u_channel3``    ``lane_data[14]``    15
``lane3_data[15]``      Metal2   3207.360   0.500    ``u_channel3``    ``lane_data[15]``    16
``fwd_clk3``            Metal2   3210.720   0.500    ``u_channel3``    ``fwd_clk``          17
``lane3_data[16]``      Metal2   3214.080   0.500    ``u_channel3``    ``lane_data[16]``    18
``lane3_data[17]``      Metal2   3217.440   0.500    ``u_channel3``    ``lane_data[17]``    19
``lane3_data[18]``      Metal2   3220.800   0.500    ``u_channel3``    ``lane_data[18]``    20
``lane3_data[19]``      Metal2   3224.160   0.500    ``u_channel3``    ``lane_data[19]``    21
``lane3_data[20]``      Metal2   3227.520   0.500    ``u_channel3``    ``lane_data[20]``    22
``lane3_data[21]``      Metal2   3230.880   0.500    ``u_channel3``    ``lane_data[21]``    23
``lane3_data[22]``      Metal2   3234.240   0.500    ``u_channel3``    ``lane_data[22]``    24
``lane3_data[23]``      Metal2   3237.600   0.500    ``u_channel3``    ``lane_data[23]``    25
``lane3_data[24]``      Metal2   3240.960   0.500    ``u_channel3``    ``lane_data[24]``    26
``lane3_data[25]``      Metal2   3244.320   0.500    ``u_channel3``    ``lane_data[25]``    27
``lane3_data[26]``      Metal2   3247.680   0.500    ``u_channel3``    ``lane_data[26]``    28
``lane3_data[27]``      Metal2   3251.040   0.500    ``u_channel3``    ``lane_data[27]``    29
``lane3_data[28]``      Metal2   3254.400   0.500    ``u_channel3``    ``lane_data[28]``    30
``lane3_data[29]``      Metal2   3257.760   0.500    ``u_channel3``    ``lane_data[29]``    31
``lane3_data[30]``      Metal2   3261.120   0.500    ``u_channel3``    ``lane_data[30]``    32
``lane3_data[31]``      Metal2   3264.480   0.500    ``u_channel3``    ``lane_data[31]``    33
``fwd_rst_n3``          Metal2   3267.840   0.500    ``u_channel3``    ``fwd_rst_n``        34
======================  =======  =========  =======  ================  ===================  ====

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

Core clock figures for balancing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make tia_tile-clocks`` times the flat tile in mode ``func`` at the slow and fast corners and writes
``build/flat/tia_tile/clocks_func_slow.rpt`` and ``clocks_func_fast.rpt``. The sinks are the register
clock pins that ``core_clk`` reaches, without the clock gates, and the ``A_CLK`` and ``B_CLK`` pins of
the 14 SRAMs. Insertion is the latest arrival at a sink with the 5% late derate. Skew is taken for every
pair of sinks as the late arrival of one less the early arrival of the other, with the 5% derates,
less the difference of late and early arrival at the last clock pin that the two share (common path
pessimism removed), and the figure is the worst pair, across the tile and within each partition. The
report names that pair and their common pin. The arrival at a partition's
clock pin is the latest arrival with derates at the first cells behind that pin. The target judges the
slow corner against 5.1 ns of insertion, 0.8 ns of skew across the tile, 0.5 ns within a partition and
2.0 ns to the partition pins. The fast corner is reported for balancing and not judged. The typical
corner is not timed. The figures of T20 with P22 in each instance are as follows.

.. list-table:: Core clock of T20 with P22 in each instance, flat tile in mode func (``make tia_tile-clocks``)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (ns)
     - Limit at slow
     - Slow
     - Fast
   * - Insertion to the latest sink, with derates
     - 5.1
     - 4.568
     - 1.935
   * - Skew across the tile
     - 0.8
     - 0.727
     - 0.369
   * - Skew within a partition, each instance
     - 0.5
     - 0.465
     - 0.262
   * - Skew of the top's own sinks
     -
     - 0.611
     - 0.310
   * - Arrival at the partition clock pins, ``u_channel0`` to ``u_channel3``
     - 2.0
     - 1.823, 1.842, 1.845, 1.838
     - 0.744, 0.750, 0.750, 0.747

At slow the tile's worst pair is a spare flop of the top (``g_spare[27]``, 4.568 ns late) against
``u_channel0/u_interval_calc/period_valid`` (3.777 ns early), which share the trunk to
``core_clock_trunk_root/X``, so 0.064 ns of pessimism is removed. Within each partition the worst pair
is the clock pin ``B_CLK`` of ``u_period_hist``'s SRAM late against ``u_interval_calc/period_valid``
early. The top's tap hangs on the trunk root through a branch buffer of its own, and the delay in front
of the tap stops where the top's latest sink would pass the partitions' latest register. The sinks are
10,046 clock pins, 28 of them SRAM clock pins. Release 2.0's tile, whose top tap hung on the port
buffer, reads 0.920 ns across the tile on this measure at the tree stage.

Forwarded-clock lanes
---------------------

Each forwarded clock drives a separate tree inside its partition. The 33 capture flops of a lane (32
data bits and the marker) sit on an ungated branch straight off the test clock mux. In every instance
and at both corners, the capture flops of a lane must lie within 0.2 ns of each other, the forwarded
clock's insertion must stay within 2.7 ns, and the pin-to-flop data delay must spread by no more than
0.4 ns across the lane.

``make tia_tile-lanes`` times the flat tile in mode ``func`` at the slow and fast corners, with the
routed partition in each of the four instances. The figures are defined as follows.

* Skew is the worst pair of capture flops of the lane, taken as the late arrival of the forwarded
  clock at one less the early arrival at the other, with 5% derates, less the difference of late and
  early arrival at their last common clock pin. A bit's skew column gives its own worst pair.
* Insertion is the latest arrival with derates, at each capture flop and at the latest sink of the
  whole forwarded-clock tree.
* The data delay of a bit runs from its tile pin to the D pin of its capture flop, earliest and latest,
  with derates.
* Data spread is the latest data delay of a bit less the earliest data delay in the lane.

The target fails on a lane without 33 capture flops and judges each lane's capture skew, data spread
and whole-tree insertion against the limits. It writes one row for each instance, lane bit and corner,
with the bit's hold slack, to ``build/flat/tia_tile/lanes_func_slow_bits.rpt`` and
``lanes_func_fast_bits.rpt``, the lane summaries to ``lanes_func_slow.rpt`` and ``lanes_func_fast.rpt``,
and the table below to ``lanes_table.rst``. An excerpt of the bit report is kept with the run records
in ``runs/``. The table gives the worst lane bit of each figure for T20 with P22 in each instance.

.. Generated by scripts/lane_table.tcl from lanes_func_slow_bits.rpt, lanes_func_fast_bits.rpt

.. list-table:: Forwarded-clock lanes of T20 with P22 in each instance, flat tile in mode func, worst lane bit in parentheses
   :header-rows: 1

   * - Instance
     - Corner
     - Skew (ns), at most 0.2
     - Insertion at the capture flops (ns), at most 2.7
     - Earliest data delay (ns)
     - Latest data delay (ns)
     - Data spread (ns), at most 0.4
   * - ``u_channel0``
     - slow
     - 0.040 (data[10])
     - 0.930 (data[7])
     - 0.201 (data[14])
     - 0.267 (data[29])
     - 0.066 (data[29])
   * - ``u_channel0``
     - fast
     - 0.017 (data[10])
     - 0.378 (data[7])
     - 0.083 (data[14])
     - 0.106 (data[29])
     - 0.022 (data[29])
   * - ``u_channel1``
     - slow
     - 0.040 (data[10])
     - 0.930 (data[7])
     - 0.202 (data[14])
     - 0.267 (data[29])
     - 0.066 (data[29])
   * - ``u_channel1``
     - fast
     - 0.017 (data[10])
     - 0.378 (data[7])
     - 0.083 (data[14])
     - 0.106 (data[29])
     - 0.022 (data[29])
   * - ``u_channel2``
     - slow
     - 0.040 (data[10])
     - 0.930 (data[7])
     - 0.202 (data[14])
     - 0.267 (data[29])
     - 0.066 (data[29])
   * - ``u_channel2``
     - fast
     - 0.017 (data[10])
     - 0.378 (data[7])
     - 0.083 (data[14])
     - 0.106 (data[29])
     - 0.022 (data[29])
   * - ``u_channel3``
     - slow
     - 0.040 (data[10])
     - 0.930 (data[7])
     - 0.202 (data[14])
     - 0.267 (data[29])
     - 0.066 (data[29])
   * - ``u_channel3``
     - fast
     - 0.017 (data[10])
     - 0.378 (data[7])
     - 0.083 (data[14])
     - 0.106 (data[29])
     - 0.022 (data[29])

Each whole forwarded-clock tree of T20 has 323 sinks (two of them spare flops), and its latest sink is
at 1.356 ns at slow and 0.578 ns at fast in all four instances, against 2.7 ns.

The typical corner is not timed.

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
     - Synchronizer in the top. Each partition's copy then passes one register in the top and one in
       the partition, and the top's logic passes two more stages, so the whole core domain leaves
       reset at one edge.
   * - ``cfg_rst_n``
     - Register port front end on ``cfg_clk``
     - Synchronizer in the top
   * - ``fwd_rst_nI``
     - Lane I capture register and the write side of its crossing FIFO
     - Synchronizer in partition I, on ``fwd_clkI``

The resets may be released in any order, each with its clock running. While ``cfg_rst_n`` is low the
register port ignores ``reg_req``. A register access made while the core domain is in reset waits until
the reset ends. Start the tile as follows.

1. Hold every reset low, with ``test_mode``, ``scan_en`` and ``tb_sync`` at 0, while the clocks start.
2. Release ``core_rst_n`` and ``cfg_rst_n``. A ``tb_sync`` that is already high when the core reset
   ends does not start the time base.
3. Through the register port, clear every histogram with ``CLEAR_ALL``, because the bins hold no
   defined value after power-up. Write ``TB_START_LOW``, ``TB_START_HIGH`` and ``RELEASE_COUNT``.
4. Release each ``fwd_rst_nI`` before its sampler launches the marked word w0 (below), early enough for
   its two-stage synchronizer. After a lane reset nothing is written until the first marked word.
5. Raise ``tb_sync``. ``TB_STATUS.RELEASED`` reads 1 once ``read_release`` has risen in the
   partitions.

Time base and release count
---------------------------

The chip's sync starts the time base through ``tb_sync``. Let e be the first core edge that samples
``tb_sync`` high after a low. The count takes ``TB_START`` at edge e + 1, and each crossing FIFO reads
its first word, from entry 0, at edge e + ``RELEASE_COUNT`` + 4. That word carries the count
``TB_START`` + ``RELEASE_COUNT``, and word w0 + k carries ``TB_START`` + ``RELEASE_COUNT`` + k on every
lane.

The release rule in "Cascara-TIA tile" (Crossing and release) places that read. Let t be the time at
which the latest of the four lanes launches the marked word w0 at its pins. Its FIFO entry is written at
t + 2 x 7.518 ns plus F, the forwarded clock's insertion to the latest FIFO entry. The first read must
be the first core edge that reaches the read register at or after that write plus 4.7 ns, with C, the
core clock's insertion to the earliest read register. Both insertions are taken at the slow corner.
Program the count as follows.

1. Find t from the samplers' start-up against edge e, for the latest lane.
2. Find the first core edge e + m at the tile pin at or after t + 19.736 ns + F − C.
3. Write ``RELEASE_COUNT`` = m − 4. If m is below 4, use the next marked word, eight periods later,
   which adds 8 to m.

``make tia_tile-latency-sdf-files`` takes F and C from static timing of both routed levels and writes
them to ``build/latency/sdf/insertion_slow.txt``. For T14 with P16 in each instance they are as follows.

C is 3.452 ns (1.744 ns of trunk and 1.708 ns in the partition to the earliest read register) and F
is 1.303 ns (0.142 ns of trunk and 1.161 ns to the latest FIFO entry).

In RTL simulation both are zero. Worked example, with zero insertion. Take edge e at time 0, and let the
samplers launch w0 between 35.2 ns (earliest lane) and 40.0 ns (latest lane), which lies within one
period. Then t + 19.736 ns is 59.736 ns. Edge e + 7 at 52.626 ns is too early, and edge e + 8 at
60.144 ns is the first read, so ``RELEASE_COUNT`` is 4. The read comes 2.68 periods after the latest
launch and 3.32 after the earliest, inside the 2.63 to 3.63 and at most 4.63 periods that the latency
budget assumes. The records of w0 carry the count ``TB_START`` + 4.

``RELEASE_COUNT`` is 16 after reset, and it must be written before ``tb_sync`` rises. Once the reads
have started they run until the next core reset. A later rising edge on ``tb_sync`` restarts the count
from ``TB_START`` but does not move the reads, so a new release count takes a core reset. From revision
1 the restart also sets ``TB_STATUS.RESTARTED``.

Pin-to-record latency
---------------------

Latency runs, as in "Cascara-TIA tile" (Latency), from the forwarded edge that launches word k at the
tile's lane pin to the core edge that loads the first record of word k into the partition's dispatch
register. It must be at most 10 core cycles and the same on all four pins. The tile bench's case
``latency`` sees the dispatch register on ``tap_valid`` and ``tap_data`` of ``u_channel0`` to
``u_channel3`` and counts core edges at the tile's ``core_clk`` pin. A latency is the number of whole
core cycles from the launch to that edge, rounded up. Each word carries at most one transition, and no
record waits in the record queue.

The case runs six sets of forwarded-clock phases. Each set stops the core and the lanes, moves the
forwarded clocks to its phases, restarts them and sets ``RELEASE_COUNT`` by the release rule above. A
phase is the time from the core edge to the forwarded rising edge at the tile pins. Sets 2 and 3 give
the phases from the rule's boundary, the phase of the latest lane at which its FIFO write plus 4.7 ns
meets a core edge at the read register, and their phases therefore move with the clock insertion.

.. list-table::
   :header-rows: 1
   :widths: 8 42 36 14

   * - Set
     - Kind
     - Phases of lanes 0 to 3 (ns)
     - Latest lane
   * - 0
     - Spread over the period
     - 0.250, 7.300, 2.600, 4.950
     - 1
   * - 1
     - Spread over the period
     - 1.000, 2.900, 4.800, 6.700
     - 3
   * - 2
     - Latest lane writes 50 ps before the rule's boundary
     - Boundary −2.500, −1.700, −0.050, −0.900
     - 2
   * - 3
     - Latest lane writes 50 ps after the rule's boundary
     - Boundary −2.500, −1.700, +0.050, −0.900
     - 2
   * - 4
     - Latest lane 3
     - 0.900, 1.700, 2.400, 6.900
     - 3
   * - 5
     - Latest lane 0
     - 6.900, 1.700, 2.400, 0.900
     - 0

The case is run and collected by the following targets.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - What it runs
   * - ``make tia_tile-latency-rtl``
     - The case on the RTL in Icarus, with zero clock insertion
   * - ``make tia_tile-latency-netlist``
     - The case on the routed tile netlist with the routed partition netlist in each instance, without
       delays, each flop output delayed by 0.1 ns
   * - ``make tia_tile-latency-sdf``
     - The SDF of both routed levels at slow and fast (``make tia_tile-latency-sdf-files``, into
       ``build/latency/sdf/``), then the case on the routed netlists with the SDF at slow and at fast
   * - ``make tia_tile-latency-table``
     - The table below, from each run's ``build/latency/RUN/latency.tsv``, into
       ``build/latency/latency_table.rst``

Both SDF runs set the release count from the slow corner's insertions F and C, as the rule prescribes.
The bench checks in each set that the four pins load each word's record at the same core edge, that
the latency is the same for all words and at most 10 cycles, and that the record is loaded four edges
after the first read. ``make signoff`` runs the netlist case. Run the others after it, on its
build. The latencies of T14 with P16 in each instance, in core cycles, are as follows. Where an SDF run's
phase differs from the RTL's, the table gives it beside the cycles.

.. Generated by scripts/latency_table.tcl from each run's latency.tsv

.. list-table:: Pin-to-record latency of T14 with P16 in each instance, in core cycles
   :header-rows: 1

   * - Set
     - Pin
     - Phase (ns)
     - RTL
     - Netlist
     - SDF slow
     - SDF fast
   * - 0 (spread)
     - 0
     - 0.250
     - 8
     - 8
     - 8
     - 8
   * -
     - 1
     - 7.300
     - 8
     - 8
     - 8
     - 8
   * -
     - 2
     - 2.600
     - 8
     - 8
     - 8
     - 8
   * -
     - 3
     - 4.950
     - 8
     - 8
     - 8
     - 8
   * -
     - spread
     -
     - 0
     - 0
     - 0
     - 0
   * - 1 (spread)
     - 0
     - 1.000
     - 8
     - 8
     - 8
     - 8
   * -
     - 1
     - 2.900
     - 8
     - 8
     - 8
     - 8
   * -
     - 2
     - 4.800
     - 8
     - 8
     - 8
     - 8
   * -
     - 3
     - 6.700
     - 8
     - 8
     - 8
     - 8
   * -
     - spread
     -
     - 0
     - 0
     - 0
     - 0
   * - 2 (before_edge)
     - 0
     - 0.318
     - 7
     - 7
     - 7 (at 2.467 ns)
     - 7 (at 2.467 ns)
   * -
     - 1
     - 1.118
     - 7
     - 7
     - 7 (at 3.267 ns)
     - 7 (at 3.267 ns)
   * -
     - 2
     - 2.768
     - 7
     - 7
     - 7 (at 4.917 ns)
     - 7 (at 4.917 ns)
   * -
     - 3
     - 1.918
     - 7
     - 7
     - 7 (at 4.067 ns)
     - 7 (at 4.067 ns)
   * -
     - spread
     -
     - 0
     - 0
     - 0
     - 0
   * - 3 (after_edge)
     - 0
     - 0.318
     - 8
     - 8
     - 8 (at 2.467 ns)
     - 8 (at 2.467 ns)
   * -
     - 1
     - 1.118
     - 8
     - 8
     - 8 (at 3.267 ns)
     - 8 (at 3.267 ns)
   * -
     - 2
     - 2.868
     - 8
     - 8
     - 8 (at 5.017 ns)
     - 8 (at 5.017 ns)
   * -
     - 3
     - 1.918
     - 8
     - 8
     - 8 (at 4.067 ns)
     - 8 (at 4.067 ns)
   * -
     - spread
     -
     - 0
     - 0
     - 0
     - 0
   * - 4 (latest_lane)
     - 0
     - 0.900
     - 8
     - 8
     - 8
     - 8
   * -
     - 1
     - 1.700
     - 8
     - 8
     - 8
     - 8
   * -
     - 2
     - 2.400
     - 8
     - 8
     - 8
     - 8
   * -
     - 3
     - 6.900
     - 8
     - 8
     - 8
     - 8
   * -
     - spread
     -
     - 0
     - 0
     - 0
     - 0
   * - 5 (latest_lane)
     - 0
     - 6.900
     - 8
     - 8
     - 8
     - 8
   * -
     - 1
     - 1.700
     - 8
     - 8
     - 8
     - 8
   * -
     - 2
     - 2.400
     - 8
     - 8
     - 8
     - 8
   * -
     - 3
     - 0.900
     - 8
     - 8
     - 8
     - 8
   * -
     - spread
     -
     - 0
     - 0
     - 0
     - 0

Each level's SDF is written by OpenSTA from its routed database and extraction, with capacitance scaled
by 1.12 at slow and 0.88 at fast. Icarus annotates the tile's SDF on the top and the partition's on each
of ``u_channel0`` to ``u_channel3``. The annotation leaves out the following:

* timing checks (setup, hold, width, recovery), which Icarus does not run, so a violation does not show
  as an unknown value,
* conditional paths (``COND``), so each arc takes its unconditional delay,
* specify paths with ``ifnone`` on an edge-sensitive path, which Icarus drops,
* the SRAMs' SDF delays, since the SRAM model keeps a fixed 1.0 ns clock to output,
* the constraints' 5% derates, since the SDF holds nominal delays,
* wires of less than 10 ps, to keep the annotation short,
* wires to antenna diodes, which are not in the netlists,
* delays finer than 10 ps, since the cell models round each delay to 10 ps.

The typical corner is not simulated, and the case drives the same words on all four pins.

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
up to the tile's TopMetal2 pins comes on top of this. Sign-off's static IR-drop check, at the power
below, gave the following drops in P16 and T14.

.. list-table:: Static IR drop from sign-off's check, ideal supplies at the level's own supply pins
   :header-rows: 1

   * - Level
     - Limit
     - ``VDD``
     - ``VSS``
   * - ``tia_channel`` (P16), from its TopMetal1 pins
     - 2.0%
     - 0.110% (1.32 mV)
     - 0.109% (1.31 mV)
   * - ``tia_tile`` (T14), from its TopMetal2 pins
     - 1.0%
     - 0.139% (1.67 mV)
     - 0.125% (1.50 mV)

Power
~~~~~

Sign-off's power check runs in mode ``func`` at the typical corner, with extracted parasitics, on the
activity of the final netlist in the bench's sustained workload (the bench run ``+test=workload``). At
the tile, that run drives all four lanes for 1,500 words each at a sustained one edge per pin per core
cycle. About one word in ten carries two or three transitions within the traffic envelope, with empty
words to balance them, and about 15% of the words carry a bubble. ``core_clk`` and the forwarded clocks
run at 7.518 ns, the forwarded clocks at phases of 1.0, 2.4, 4.1 and 6.2 ns, and ``cfg_clk`` at
30.30 ns. The period and jitter histograms and the skew unit are enabled, and ``stream_ready`` stays
high. The partition's figure comes from the partition bench's run of the same name, which drives its
lane for 1,400 words at one edge per core cycle. The tile's figure counts each of the four partitions
at the partition's figure.

.. list-table:: Power on the sustained workload, typical corner, from sign-off's power check (mW)
   :header-rows: 1

   * - Level
     - Total
     - Own cells and SRAMs (internal, switching, leakage)
     - Of which clock network
     - Of which SRAMs
     - Partitions
     - Workload simulated
   * - ``tia_channel`` (P16)
     - 14.11
     - 14.11 (10.45, 3.65, 0.005)
     - 7.46
     - 0.72
     -
     - 51.7 us
   * - ``tia_tile`` (T14)
     - 74.01
     - 17.56 (12.85, 4.70, 0.006)
     - 10.66
     - 0.70
     - 56.45 (4 x 14.11)
     - 28.1 us

The tile counts each partition at the partition's own figure. The activity comes from a simulation
without cell delays, so glitch power is left out. The figures rest on the kit's typical Liberty views
and are estimates.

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

In revision 1 the top chains held 497, 496, 496 and 496 flops (bits 16 to 19), the flag flop among
those of bit 16. In revision 2 the spare flops join the chains. Release 2.0's top chains (T14) hold
504, 505, 504 and 505 flops, and the partition's chains (P16) 573, 574, 574 and 574.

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
   * - Histogram bins after power-up
     - Undefined until cleared. A core reset keeps the counts, apart from an update in flight.
   * - More than three transitions in one word
     - The three of lowest index are kept and ``STATUS.EXCESS`` is set.
   * - Bursts beyond the traffic envelope
     - The record queue drops the latest records and counts them in ``QUEUE_DROPS``. A lost record
       changes the next period. A histogram register operation can then drop one hit ("Interface",
       Histogram access).
   * - A lane reset in mid-traffic
     - The pin gives no records until the first marked word after the reset has been read.
