P14 and P15: the revision 2 partition
=====================================

P14 and P15 are the first builds of the partition with revision 2's spare groups, at the new outline
(die 897.12 by 1,338.12 um, core 1,827 sites by 348 rows). Both are development builds at 8 threads
in the working build folder, from the scripts of commit d73f964 (P15) and their state just before it
(P14). P15 reused P14's synthesis, floorplan and placement, which the balancing change does not
touch, and was built again from the clock tree on.

Spare cells through the flow
----------------------------

The first floorplan runs showed what the reading review (RV2-6) had found: without protection the
floorplan step's ``eliminate_dead_logic`` removed 276 of the 318 spare cells, all but the diodes and
the ties that feed them. With every spare cell and every spare tie net made dont_touch in the
pre-floorplan hook, all 318 stayed, ``repair_tie_fanout`` left the spare ties alone (its 574 new tie
cells all went to the design's own constants), and ``remove_buffers`` kept the spare buffers.

The spare flops could not stay dont_touch throughout. odb refuses to destroy or reconnect a
dont_touch instance or a cell on a dont_touch net (ODB-0369, ODB-0370, ODB-0372), ``global_connect``
skips dont_touch cells (ODB-0383), and the resizer stops when a net that it buffers loads a dont_touch
pin::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_fwd_spare/u_flop0/RESET_B' is dont_touch
    [ERROR RSZ-3006] Failed to insert buffer before loads for net fwd_reset_n
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin u_lane_fifo/read_data[7]/Q
    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'g_spare\[18\].u_group/u_flop/SCE' is dont_touch.

Left free, the placement repair sized one spare flop at a chain's end to ``sdfrbpq_2``, which then
overlapped its group (DPL-0033). The scripts therefore release a spare flop only while the scan swap,
the stitch, global placement, the tree builder and global routing's repairs need it free, end no
chain on a spare flop, delay the scan input of a spare flop whose hold slack is under 0.2 ns before
the tree's repairs (19 delay cells in P15), and check after global routing that every spare flop is
still ``sdfrbpq_1``. The power grid script connects the supplies of the dont_touch cells by releasing
them for ``global_connect``.

Area and the clock tree
-----------------------

P14 routed clean but came out at 52.25% after routing, 0.05 points outside the utilization check
(cells 313,940 um2 against the plan's estimate of about 310,700). The cell breakdown against P13
(release 1.1's partition, same RTL but for the spares) showed the difference in one place: the core
tree's balance buffers rose from 130 to 263 (``sg13g2_buf_4``, 1,930 um2 more). The latest core sinks
of P14 were spare flops (``g_spare[20].u_group/u_flop`` at 1.992 ns, ``g_spare[17]`` at 1.968 ns,
routed), because groups sit at the far ends of the side columns and the histogram channel. The
balancer delays every leaf more than 0.2 ns ahead of the latest sink, so those flops raised its target
and pulled 133 more leaves after them.

P15 takes the target from the latest functional sink, so that spare flops set none, while they still
count in the partition's skew. In the tree stage its first round read "Core clock arrivals 1.691 to
2.103 ns at the slow corner, 2.079 ns at the latest functional sink", and the balancer delayed 93 and
then 12 leaf nets, leaving 104 balance buffers. P15 then met the utilization check at its centre.

Figures
-------

Slack is the flow's at the slow corner unless marked fast. Own checks are ``make tia_channel-area``,
``-lanes``, ``-clocks`` and ``-check-floorplan`` on the routed database and its extraction.

.. list-table::
   :header-rows: 1

   * - Item
     - P13 (release 1.1)
     - P14
     - P15
   * - Placement, ideal clocks
     - not recorded here
     - WNS −0.72, TNS −16.56
     - P14's placement
   * - After the tree, setup and hold (fast hold)
     - not recorded here
     - +0.212, +0.132 (+0.081)
     - +0.211, +0.134 (+0.080)
   * - Global route: overflow, setup, hold (fast hold)
     - 0
     - 0, +0.202, +0.128 (+0.081)
     - 0, +0.205, +0.141 (+0.080)
   * - Detailed route violations
     - 0
     - 0
     - 0
   * - Flow's final worst setup slack
     -
     -
     - +0.40
   * - Cells after routing (fill aside)
     - 306,566 um2
     - 313,940 um2, 18,848 cells
     - 311,044 um2, 18,655 cells
   * - Balance buffers, hold buffers named ``hold``
     - 130, 50
     -  263, 108
     - 104, 91
   * - Utilization after routing (52 within 0.2)
     - 52.19%
     - 52.25%, missed
     - 52.00%
   * - Die (goal 1,169,700 to 1,205,400 um2)
     - 1,187,285 um2
     - 1,200,454 um2
     - 1,200,454 um2
   * - Core insertion and skew, slow (fast)
     -
     - 2.092, 0.307 (0.957, 0.163)
     - 2.052, 0.299 (0.936, 0.159)
   * - Capture insertion, skew and data spread, slow (fast)
     -
     - 0.790, 0.015, 0.050 (0.320, 0.007, 0.017)
     - 0.792, 0.016, 0.066 (0.320, 0.007, 0.023)
   * - Forwarded insertion, slow (fast)
     -
     - 1.222 (0.528)
     - 1.219 (0.525)
   * - Largest distance from a logic cell to a group
     -
     - 161.4 um (``input2662``)
     - 161.4 um
   * - Spare cells after routing
     -
     - 318, 4,059 um2
     - 318, 4,059 um2

P15's placed-database floorplan check passed every item, the spare items among them: 21 groups of 15
cells and a pair of 3 in the synthesized netlist and after placement, on 21 grid points, fixed and
dont_touch, clear of the lane capture group (33 flops) and the three SRAM halos, 2,669 tie cells with
at most 7 loads, 23 spare flops clocked, reset and on a chain, and the die inside its goal.

Sign-off trial
--------------

On P14's routed database the sign-off command was run on the checks that spare cells touch
(``--only lock,design,equiv,rtl,gatesim,structure,constrained,electrical,lvs``, own output folder).
Every one passed: equivalence (compared with ``scan_en`` at 0), the RTL check, the bench on the
netlist (18 of 18), structure, the constraints, the electrical check (19 of 19) and LVS (10 of 10,
the SRAM a black box). Nothing was added to the plan from it.

P15's sign-off run
------------------

The whole sign-off run on P15 (``signoff run signoff/tia_channel.toml -j 5``, own output folder, not
recorded) ended ``SIGNOFF FAIL tia_channel (not signed off): 29 passed; failed: record``. Every design
check passed, DRC with the kit's extra rules included (3,889 s). The one failure is the comparison
with ``runs/signoff.csv``, which still holds release 1.1's figures::

    FAIL  record       14 of 17 items passed, 0 s
            fail power_mw: 14.112, recorded as 13.639 (within 0.273)
            fail setup_slack_ns: 0.24571, recorded as 0.43883 (within 0.15)
            fail synth_cells: 13429, recorded as 13132 (within 263)

The new figures are revision 2's own: 297 more synthesized cells against 318 spare cells (the
difference of 21 was not traced), 0.47 mW more power on the sustained workload, and a setup
slack of +0.246 ns at the slow corner against P13's +0.439 ns. A run of ``make signoff`` records them
(``--record``).

The worst setup path is the same in P13 and P15, from the ``rec_ready`` port (input delay 4.0 ns) to
the enables of the edge FIFO's output buffer clock gates. In P15 the enable net is carried by one
``sg13g2_buf_1`` placement buffer driving 150 fF at a 0.95 ns slew, where P13 had a ``buf_4`` and
a ``buf_1`` sharing its loads. The difference is in the placement repair's buffering of this net,
whose cells moved with the new outline and the spare groups, not in the logic::

    Startpoint: rec_ready (input port clocked by core_clk)
    Endpoint: u_edge_fifo/g_buffer[3].u_gate_entry/u_cell
       8  149.7219    0.9466    0.8516    7.1254 ^ u_edge_fifo/place7187/X (sg13g2_buf_1)
                                          0.2457   slack (MET)

The path keeps +0.246 ns of slack, so it was left as the flow built it. Settings stay as released.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - P13 (release 1.1)
     - P15
   * - Setup, slow corner
     - +0.439 ns
     - +0.246 ns
   * - Hold, fast corner
     - +0.053 ns
     - +0.058 ns
   * - Clock slew
     - 82.1 ps
     - 101.0 ps
   * - Static IR drop
     - 0.140%
     - 0.110%
   * - Power, sustained workload, typical
     - 13.64 mW
     - 14.11 mW
   * - Placed cells
     - 18,207
     - 18,655
   * - Coverage, lines and branches
     - 99.6%, 99.4%
     - 99.61%, 99.45%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The own scan shift (4 chains of 573, 574, 574 and 574 flops) and four-state simulations (RTL,
netlist and scan netlist) passed on P15.

What was not run
----------------

P14's whole sign-off run was not made. P14 and P15 each ran once, so the run-to-run spread of the
utilization is not known. The detailed route of P15 took 67 minutes beside two other runs on the
machine.
