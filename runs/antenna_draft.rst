Antenna figures in the partition abstract (draft)
=================================================

The partition abstract now states antenna figures on every signal pin. ``flow/views/abstract.tcl``
sums, for each signal pin, the gate and diffusion areas of the cell pins on the pin's net (from the
cells' LEF as loaded in the database), and the net's own routed metal and cut area on each layer. A
pin gets ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` by layer, ``ANTENNADIFFAREA``, and
``ANTENNAGATEAREA`` under ``ANTENNAMODEL OXIDE1``, between ``USE`` and ``PORT``. The script refuses an
abstract in which a signal pin whose net has cells or wires gets neither a gate nor a diffusion area.
The router's patch rectangles are left out of the metal area; on P8's pin nets there were 100 of them,
10.8 um2 in all and none over 0.12 um2 (counted in P8's DEF).

What was run
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Result
   * - abstract of the partition
     - P8's ``6_final.odb``
     - all 238 signal pins carry figures (135 a gate area, 125 a diffusion area); apart from the
       antenna lines the LEF equals P8's view
   * - abstract of the tile
     - T6's ECO ``6_final.odb``
     - all 404 signal pins carry figures; apart from the antenna lines the LEF equals T6's hand-off LEF
   * - read back
     - both LEFs in OpenROAD's ``read_lef`` after the technology LEF
     - no warning
   * - refusal
     - a copy of P8's database with the two cell pins on ``csr_addr[0]``'s net disconnected, the wires kept
     - the script stops with "No gate or diffusion area on 1 signal pins: csr_addr[0]" and writes no LEF
   * - tile check, old abstract
     - technology, cell and SRAM LEFs, P8's abstract without figures, T6's ECO DEF; ``check_antennas``
     - 0 net violations
   * - tile check, new abstract
     - the same with the new abstract
     - 1 net violation
   * - tile check, new abstract without its partial areas
     - the same with every ``ANTENNAPARTIAL*`` line removed
     - a report identical to the one above, line for line
   * - tile check, new abstract without its diffusion areas
     - the same with every ``ANTENNADIFFAREA`` line removed
     - 1 net violation; the limits of 732 gate and layer entries change

No flow step was rerun. Neither ``repair_antennas`` at the tile nor sign-off ran on the new abstract,
and the KLayout deck was not run again.

What the tile check sees
------------------------

With the old abstract, the partitions' pins are no gates to ``check_antennas``. With the figures,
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

Not done
--------

The tile was not rebuilt on the new abstract, so neither its antenna repair nor sign-off has read the
figures. The refusal was shown once on a hand-made database and is not kept as a test. The metal area
leaves out the router's patches, and the via enclosures count only where a wire covers them.
