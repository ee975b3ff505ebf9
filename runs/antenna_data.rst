Antenna data across the hierarchy
=================================

Cause
-----

OpenROAD's abstract of a hardened block carries no antenna figures, so the tile's antenna repair and
sign-off's antenna check, which reads a macro only through its LEF, saw no gate, diffusion or metal
behind the partition pins. The tile protected those nets with a diode beside each partition input and
beside each gate that a partition output drives, placed before global routing. In T6 the repair after
global routing then put hold cells (``sg13g2_dlygate4sd3_1``) between four ``csr_rdata`` outputs and
their diodes, and a stricter copy of the kit's antenna deck, run once by hand on T6's GDS (T6 record),
found those four gates at ratios of 376 to 385 and two partition inputs at 200.5 and 269.8, against 200.

Fix
---

``flow/views/abstract.tcl`` writes antenna figures on every signal pin of an abstract, from the routed
database: ``ANTENNAGATEAREA`` (under ``ANTENNAMODEL OXIDE1``) and ``ANTENNADIFFAREA`` summed over the
cell pins on the pin's net (from the cells' LEF as loaded, antenna diodes included), and
``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` by layer from the net's own routed wires. It
refuses an abstract in which a signal pin whose net has cells or wires inside gets neither a gate nor a
diffusion area; that refusal was seen once, on a copy of P8's database with the cell pin on
``csr_addr[0]``'s net disconnected. The router's patch rectangles are left out of the metal area (on
P8's pin nets 100 of them, 10.8 um2 in all). The same script writes the tile's hand-off abstract.

The tile's partition-edge diodes are now placed after the repair that follows global routing
(``flow/tia_tile/route_diodes.tcl``, ``POST_GLOBAL_ROUTE_TCL``), so the hold cells that the repair adds
at partition pins get theirs, and the router's own antenna repair after detailed routing reads the
partition pins' figures.

Prediction on T6
----------------

``check_antennas`` was run on T6's ECO layout, read from its DEF with the technology, cell and SRAM
LEFs, once with P8's abstract as built and once with the same abstract rewritten with the figures. With
the old abstract, the partitions' pins are no gates to ``check_antennas``. With the figures,
1,542 gate and layer entries on 540 tile nets are checked in addition, all at partition pins, 336
of them on 203 nets without diffusion and so against the limit of 200. One breaks it:

.. list-table::
   :header-rows: 1

   * - Net
     - Gate
     - Layer
     - Cumulative ratio
     - Limit
   * - ``net9393``
     - ``u_channel2/csr_wdata[22]`` (gate area 0.1092 um2)
     - TopMetal1
     - 218.90
     - 200

The next highest without diffusion are ``u_channel1/scan_in[1]`` at 153.37 on Metal4 and
``u_channel3/tb_count[19]`` at 135.63 on TopMetal1. On ``net9393`` neither the tile's diode beside the
pin nor the driving hold cell ``hold9394`` joins the gate below TopMetal2 in the checker's reading.

The gate of ``csr_wdata[22]`` is the hold cell ``hold8170`` of partition 2, at about x 1,849 and
y 1,320 um on the tile, where the stricter KLayout deck of T6's antenna probe found a ratio of 269.8. The
checker leaves out the partition's own 1.58 um2 of Metal3 and 3.21 um2 of Metal4 on that net, which
would add about 44 to its ratio (an estimate from the abstract's figures).

For the four hold cells on ``csr_rdata`` outputs that the deck flagged at 376 to 385 (on partition 1's
``csr_rdata[14]`` and ``[16]``, partition 2's ``[8]`` and partition 0's ``[6]``), the checker now
counts the partition's driver (0.7086 um2 of diffusion) from Metal2 up, which raises their limit to
14,172 on Metal2 and 54,480 on Metal3; their ratios stay at 10 to 74. Adding the partition's own
Metal2 from the abstract (34.9 to 39.6 um2) to the tile's Metal2 ratio of each gate gives 384.5,
374.4, 373.0 and 374.0, against the deck's 385.1, 378.0, 377.7 and 376.4. These are estimates; they
suggest that the deck counts the partition's wire to the driver but not the driver itself.

The partition input that the deck found at 200.5 is ``u_channel0/csr_wdata[18]``. The checker reads
54.25 on Metal4 for it (gate ``hold8202``), and adding the partition's own 15.6 um2 of Metal2 to
Metal4 on that net gives about 197 (estimate).

What the checker reads of a macro pin
-------------------------------------

OpenROAD's ``check_antennas`` takes a macro pin's gate area (the largest ``ANTENNAGATEAREA`` of the
OXIDE1 model) and its diffusion area (the largest ``ANTENNADIFFAREA``). It checks only input pins as
gates, but adds the gate and diffusion areas of every pin that it joins to a piece of wire, which for a
partition output means the driver's diffusion from the pin's layer up, whatever metal joins the driver
inside. It never reads ``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA`` or
``ANTENNAMAXAREACAR``. This was read in ``AntennaChecker.cc`` of the OpenROAD repository (a 2025
version, which may differ from the installed 26Q2 build) and confirmed on the installed build by the
two runs without partial and without diffusion areas above. The partial areas in the abstract
therefore serve other readers of the LEF, not this check.

Figures against the netlist
---------------------------

Cells on the net of five partition pins, from P8's ``6_final.v`` and database, with each cell pin's
area from the cell LEF. The netlist leaves out the antenna diodes, which are physical cells only; the
database holds them.

.. list-table::
   :header-rows: 1

   * - Pin
     - Cells on its net
     - Cell pin areas (um2)
     - Sum
     - Abstract
   * - ``lane_data[0]`` (in)
     - ``input2655`` ``sg13g2_buf_1``/A
     - gate 0.1807
     - gate 0.1807
     - gate 0.1807
   * - ``lane_data[17]`` (in)
     - ``input2663`` ``sg13g2_buf_1``/A
     - gate 0.1807
     - gate 0.1807
     - gate 0.1807
   * - ``csr_rdata[5]`` (out)
     - ``output2766`` ``sg13g2_buf_1``/X
     - diffusion 0.7086
     - diffusion 0.7086
     - diffusion 0.7086
   * - ``tb_count[17]`` (in)
     - ``input2698`` ``sg13g2_buf_1``/A; ``ANTENNA_69`` and ``ANTENNA_70`` ``sg13g2_antennanp``/A
       (database only)
     - gate 0.1807; diffusion 2.0154 each
     - gate 0.1807, diffusion 4.0308
     - gate 0.1807, diffusion 4.0308
   * - ``scan_in[1]`` (in)
     - ``hold8228`` ``sg13g2_dlygate4sd3_1``/A
     - gate 0.1092
     - gate 0.1092
     - gate 0.1092

Of the partition's inputs, 22 (all ``tb_count`` bits) carry the partition's own diodes and so state
both areas.

Result on T7
------------

P9's abstract carries figures on all 238 signal pins (135 with a gate area), and T7's hand-off abstract
on all 404. In T7 the diodes after global routing numbered 540 at partition inputs and 511 beside the
gates that partition outputs drive. The router's antenna repair after detailed routing then found 40, 3,
1 and 1 violations in four rounds and inserted 70, 4, 1 and 2 diodes, ending with none; T6's had found
87 in one round. Sign-off's antenna check on T7, which reads the partitions through the abstract with
the figures, passed (``PASS antenna 1 of 1 items``). A trial tile with the same flow on P8's layout
(views rewritten with the figures) passed the same check.

Not run or not checked
----------------------

The stricter deck of T6's probe was not run on T7; the project runs no copy or variant of the kit's
decks. The figures against the netlist were taken on P8, not P9. The metal area leaves out the router's
patches, and via enclosures count only where a wire covers them. OpenROAD's checker was read in a
2025 version of its source and tested on the installed build only as described above.
