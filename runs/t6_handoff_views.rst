Hand-off views of T6 on P8 against the layout
=============================================

``make views`` wrote the hand-off views from T6's routed tile after its setup ECO, with P8's partition
views, in 46 s (OpenROAD at 3 threads). ``make handoff-compare`` then holds the views to the layout that
they come from. It compares each timing view with flat timing at its corner, compares the abstract with
the block pins and the die, and writes the lane pin order. The target takes about 6 minutes, almost all
of it in the three flat timing sessions, and writes its reports to ``build/handoff_compare/``.

On T6 the target fails. The abstract and the lane pins agree with the layout, and every arc of the top's
own logic agrees with flat timing within 7 ps, but arcs that pass through a partition differ by up to
43 ps at slow and 27 ps at typical.

Timing views
------------

The view's own figures are compared with the flat tile, which is the tile's netlist and parasitics with
P8's routed netlist and parasitics in each of the four partitions, loaded as the flat checks load them.
The partition's views are not used, so the comparison covers them as well as the tile's own view. Each
session loads one corner's cells and SRAM and reads the constraints in mode ``func``. Flat timing is
taken under the conditions in which the views are written. Derates and clock source latency are removed,
the clock pins are left undriven, and the data inputs keep the ``sg13g2_buf_4`` driver. For each port
the figures are as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - View figure
     - Flat figure
   * - Setup
     - ``setup_rising`` constraint
     - data delay from the pin less clock latency plus the flop's setup time
   * - Hold
     - ``hold_rising`` constraint
     - clock latency less data delay from the pin plus the flop's hold time
   * - Clock to output
     - ``rising_edge`` table at the port's 10 fF load plus the view pin's own capacitance, which a timer
       adds to the load of the view's output
     - latest arrival at the port after the clock edge at its pin

For every clock the three ports with least setup slack, least hold slack and, for outputs, least slack
under the tile's constraints are taken, each with its rising and falling data edge. This gives 36 setup,
36 hold and 12 clock-to-output rows at each corner. Paths under a ``set_max_delay`` bound (the resets and
the first chain input of each partition in mode ``func``) are left out, since they are held to the bound
and not to a clock edge.

A difference is the view's figure less the flat figure. The tolerance is 20 ps. An error in the view
counts against the 0.05 ns hold uncertainty, which is the only margin that an integrator's hold analysis
keeps at the tile's ports, so the tolerance is under half of it.

.. list-table:: Largest difference, T6 on P8, by corner and check
   :header-rows: 1

   * - Corner
     - Check
     - Rows
     - Ports of the top's own logic
     - Ports through a partition
   * - slow
     - setup
     - 36
     - 0.000 (``reg_req``)
     - −0.043 (``scan_in[7]``)
   * - slow
     - hold
     - 36
     - +0.007 (``scan_in[18]``)
     - −0.026 (``lane0_data[10]``)
   * - slow
     - clock to output
     - 12
     - +0.006 (``scan_out[19]``)
     - −0.024 (``scan_out[9]``)
   * - typ
     - setup
     - 36
     - 0.000 (``reg_req``)
     - −0.027 (``scan_in[7]``)
   * - typ
     - hold
     - 36
     - +0.003 (``scan_in[18]``)
     - −0.016 (``lane0_data[10]``)
   * - typ
     - clock to output
     - 12
     - +0.003 (``scan_out[19]``)
     - −0.014 (``scan_out[9]``)
   * - fast
     - setup
     - 36
     - 0.000 (``reg_req``)
     - −0.016 (``scan_in[7]``)
   * - fast
     - hold
     - 36
     - +0.002 (``scan_in[18]``)
     - −0.009 (``lane0_data[10]``)
   * - fast
     - clock to output
     - 12
     - +0.001 (``scan_out[18]``)
     - −0.008 (``scan_out[9]``)

Figures are in ns. The ports through a partition are the lanes and the chain ports of the partitions
(``scan_in`` and ``scan_out`` bits 0 to 15).

.. list-table:: Largest difference for each clock and check at slow, T6 on P8
   :header-rows: 1

   * - Port
     - Clock
     - Check
     - Edge
     - View (ns)
     - Flat (ns)
     - Difference (ns)
   * - ``reg_req``
     - ``cfg_clk``
     - setup
     - rise
     - 0.047
     - 0.047
     - +0.000
   * - ``scan_in[7]``
     - ``core_clk``
     - setup
     - rise
     - −0.872
     - −0.829
     - −0.043
   * - ``lane0_data[2]``
     - ``fwd_clk0``
     - setup
     - rise
     - −0.230
     - −0.257
     - +0.027
   * - ``reg_wdata[29]``
     - ``cfg_clk``
     - hold
     - rise
     - 0.259
     - 0.258
     - +0.001
   * - ``scan_in[18]``
     - ``core_clk``
     - hold
     - rise
     - 2.357
     - 2.351
     - +0.006
   * - ``lane0_data[10]``
     - ``fwd_clk0``
     - hold
     - rise
     - 0.364
     - 0.391
     - −0.026
   * - ``reg_rdata[8]``
     - ``cfg_clk``
     - clock to output
     - rise
     - 2.317
     - 2.316
     - +0.000
   * - ``scan_out[9]``
     - ``core_clk``
     - clock to output
     - fall
     - 4.642
     - 4.665
     - −0.024

Lanes 1 to 3 give the same figures as lane 0 within 1 ps. On every lane the view asks for 27 ps more
setup and 26 ps less hold than flat timing at slow, as if the capture clock arrived 26 ps earlier in the
view. The view's hold figure is therefore optimistic by more than half the hold uncertainty. The chain
inputs of the partitions need up to 43 ps less setup in the view, and the chain output of partition 2
leaves 24 ps earlier. The lane case was traced in two further sessions at slow without derates, one of the flat tile and
one of the partition alone with its own constraints. From the input of the forwarded-clock test mux to
the capture flop of ``lane_data[10]`` the clock takes 0.704 ns in the partition alone, where the clock
pin is undriven as in its timing view (slew 0.3 ps at the mux), and 0.725 ns inside the tile, where the
tile's port buffer drives it (slew 41 ps). The data path from the partition's input buffer to the flop
differs by 1 to 3 ps. Most of the lane difference is therefore the partition's view counting its clock from
an ideal edge. The chain ports were not traced.

The check was seen to fail on a wrong view. With the slow view given as the fast one, the fast session
found differences of up to 0.385 ns in setup (``scan_in[11]``), 1.384 ns in hold (``scan_in[18]``) and
2.899 ns in clock to output (``scan_out[19]``, 5.184 ns in the view against 2.285 ns flat).

Abstract
--------

The abstract's macro name and size (3561.60 by 1659.42 um) match the die. All 404 signal pins have the
direction, layer and rectangle of their block pin, and the 44 supply straps of ``VDD`` and ``VSS`` (22 of
each) are on TopMetal2 with the rectangles of the layout's TopMetal2 pins. No pin of the abstract is
missing from the layout or the other way round.

The check was seen to fail with the partition's abstract given as the tile's. It found 636 mismatches,
among them the macro name, the size (870.24 by 1296.54 um), 392 block pins missing from the abstract,
226 abstract pins that are no block pins, and supply pins on TopMetal1. On a copy of the layout with
``lane0_data[3]`` and ``lane0_data[4]`` swapped it found both pins' rectangles and both lane slots wrong.

Lane pin order
--------------

The 140 lane pins are traced from the layout, each through its port buffer to the partition pin that it
feeds, and every one reaches the expected pin of ``u_channelI``. Each group has 35 pins on Metal2 at the
south edge, centred 0.5 um above it, at a pitch of 3.36 um, and lies under its partition. West to east a
group holds ``laneI_marker``, ``laneI_data[0]`` to ``laneI_data[15]``, ``fwd_clkI``, ``laneI_data[16]``
to ``laneI_data[31]`` and ``fwd_rst_nI``, so data bit b is in slot b + 1 up to bit 15 and in slot b + 2
from bit 16. ``fwd_clkI`` is at x = 445.44 + 890.40 x I um. The full table is
``build/handoff_compare/lane_pins.tsv``, and its first and last rows are below.

.. list-table:: Lane pins of T6, positions of pin centres from the die's lower left corner
   :header-rows: 1

   * - Port
     - Layer
     - x (um)
     - y (um)
     - Partition pin
     - Slot
   * - ``lane0_marker``
     - Metal2
     - 388.32
     - 0.50
     - ``u_channel0/lane_marker``
     - 0
   * - ``lane0_data[0]``
     - Metal2
     - 391.68
     - 0.50
     - ``u_channel0/lane_data[0]``
     - 1
   * - ``lane0_data[1]``
     - Metal2
     - 395.04
     - 0.50
     - ``u_channel0/lane_data[1]``
     - 2
   * - ``fwd_clk0``
     - Metal2
     - 445.44
     - 0.50
     - ``u_channel0/fwd_clk``
     - 17
   * - ``lane3_data[30]``
     - Metal2
     - 3167.04
     - 0.50
     - ``u_channel3/lane_data[30]``
     - 32
   * - ``lane3_data[31]``
     - Metal2
     - 3170.40
     - 0.50
     - ``u_channel3/lane_data[31]``
     - 33
   * - ``fwd_rst_n3``
     - Metal2
     - 3173.76
     - 0.50
     - ``u_channel3/fwd_rst_n``
     - 34

Not compared
------------

The shift-mode constraints, the GDS, the netlist and the SPEF were not compared. The timing views carry
only the latest clock-to-output delay, so output hold was not compared. Neither side scales the
extracted capacitance per corner as sign-off does (1.12 at slow, 0.88 at fast). The views read the SPEF
as extracted and the flat sessions read it through ``scripts/tile_flat.tcl``, so a change there to scaled
parasitics will show in this comparison until the views read them too.
