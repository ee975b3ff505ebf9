T8: tile on P10, missed setup, and the delay cells behind it
==========================================================

T8 is the tile of ``make signoff`` in a clean clone of commit 22f0813 with an empty build folder (8
threads for the flow), on P10's views. Its flow is T7's, and only the partition's views changed (P10
record). The die is the same, 3,649.92 by 1,693.44 um.

Flow
----

The tile took 47 minutes from synthesis to the ECO's GDS.

::

  4_repaired.rpt      slow  setup wns  -0.149  hold wns   0.271
                      fast  setup wns   1.062  hold wns   0.147
  4_1_cts.log         RSZ-0046 Found 969 endpoints with hold violations.
                      RSZ-0032 Inserted 768 hold buffers.
  5_1_grt.log         RSZ-0038 Inserted 117 buffers in 142 nets; Inserted 694 buffers in 746 nets.
                      RSZ-0032 Inserted 117 hold buffers.
                      Added 540 antenna diodes at partition inputs and 515 beside the gates
                      that partition outputs drive
  5_global_route.rpt  worst slack max -0.28
  5_2_route.log       violations 4918, 577, 419, 1, 0
                      GRT-0012 Found 50 antenna violations.  GRT-0015 Inserted 77 diodes.
                      violations 1578, 67, 39, 0
  6_finish.rpt        worst slack max -0.04   (nominal extraction at both corners)
  routed/base         setup -0.2632 (slow), hold +0.1140 (fast)   (sign-off's corner scales)
  7_eco.log           worst slack max -0.263 before; RSZ-0051 Resized 5 instances;
                      RSZ-0043 Swapped pins on 10 instances; 0.104 after repair on the old wires
  routed/eco          setup -0.0841 (slow), hold +0.1140 (fast)

The ECO judged its repair on the old wires at +0.104 ns and reached -0.084 ns once routed.

Sign-off
--------

The whole run in ``make signoff`` (12 threads) ended ``SIGNOFF FAIL tia_tile: 29 passed; failed:
slack; not applicable: frozen, rebuilt, faults, record`` after 3 h 51 min, nearly all of it in DRC
(13,871 s, clean). One item of the slack check failed:

::

  FAIL  slack        35 of 36 items passed
        fail setup/func/slow_1p08V_125C: -0.08411 ns (at least 0),
        u_skew_unit/u_fall_hist/stage2_from_newer$_DFF_P_/Q to u_skew_unit/u_fall_hist/newer_count[30]$_DFF_P_/D;
        2 of 4645 endpoints miss, by 0.1134 ns in all
  PASS  electrical   worst slew 0.2239 ns (0.5952), capacitance 20.79 fF (64) at slow
  PASS  clocks       clock slew 80.932 ps at typical (150)
  PASS  ir           VDD 0.090583 %, VSS 0.086083 % (at most 1)
  PASS  power        71.77 mW on the run test=workload, mode func, typical
  PASS  lvs          compared 209992 instances, 13803 nets and 406 ports
  PASS  drc          ran 862 KLayout rules, clean
  PASS  goals        die_area_um2 6.1809e+06 (at most 6.3058e+06)

The flat check (``make tia_tile-flat``) failed on the same path (setup -0.084 ns at slow). Every
other own check of the tile passed.

Cause
-----

The 20 worst core-clock endpoints at slow are all in the fall skew histogram's update (the 32-bit
increment with forwarding into ``newer_count``), and 16 of their paths carry hold delay cells
(``sg13g2_dlygate4sd3_1``, 0.62 to 0.78 ns each at slow), up to three (2.08 ns) on one path. The
worst path carries two, 1.43 ns:

::

  u_skew_unit/u_fall_hist/newer_count[3]$_DFF_P_/Q    0.330    4.080
  hold7640/X (sg13g2_dlygate4sd3_1)                   0.679    4.760
  ... increment ...
  hold7809/X (sg13g2_dlygate4sd3_1)                   0.753   10.601
  place4803/X (sg13g2_buf_1)                          0.290   10.891  -> newer_count[31]/D and the SRAM's A_DIN[31]
  slack                                                       -0.263

Both cells serve the SRAM's data inputs, whose hold at slow is 0.85 to 1.0 ns. At fast their paths read
0.35 and 0.57 ns of hold slack with them. The repair after the tree works along each failing hold path
from its start and inserts its delay at the first driver whose loads in hold trouble leave setup slack
for it, judged by the best of those loads. The count register's output feeds the register copy
(``older_count``), its scan link and the increment, and the increment's path goes on to the SRAM, so
the delay went in ahead of all three. The setup estimate after the tree reads these paths 0.3 to 0.6
ns better than the routed layout. T7's worst path carried 1.40 ns of the same cells and passed by
0.027 ns, so the correlation record's account of it as an increment with forwarding alone was
incomplete.

Fix: SRAM hold at the SRAM pins (trial T8b)
-------------------------------------------

After the tree, and ahead of the general repair, every SRAM input that misses hold gets delay cells on
its own pin, behind the driver of its own that shared inputs already get, so the delay lies on the
SRAM's branch alone. Up to three rounds add one cell to each input still short, where the pin keeps
0.95 ns of setup slack. The general repair then finds only the registers' own hold misses.

T8b ran this from T8's placement, in a working checkout with 8 threads. Since every stage ahead of the
tree is T8's, a clean rebuild of the same commit reproduces it.

::

  4_1_cts.log         SRAM hold round 0: 86 of 104 inputs short of hold
                      SRAM hold round 1: 16 of 104 inputs short of hold
                      SRAM hold round 2: 0 of 104 inputs short of hold
                      RSZ-0046 Found 884 endpoints with hold violations.
                      RSZ-0032 Inserted 754 hold buffers.
  4_repaired.rpt      slow  setup wns   0.126  hold wns   0.271
  5_1_grt.log         RSZ-0038 Inserted 699 buffers in 752 nets.  RSZ-0032 Inserted 109 hold buffers.
  5_global_route.rpt  worst slack max 0.06
  5_2_route.log       violations 4840, 569, 369, 8, 0
                      GRT-0012 Found 43 antenna violations.  GRT-0015 Inserted 73 diodes.
                      violations 842, 37, 25, 0
  6_finish.rpt        worst slack max 0.34
  7_eco.log           sign-off's extraction: worst slack max 0.143, min 0.113; no repair needed

.. list-table::
   :header-rows: 1

   * - Figure
     - T8
     - T8b
   * - Setup after the tree, slow (flow's estimate)
     - −0.149 ns
     - +0.126 ns
   * - Setup at global route
     - −0.28 ns
     - +0.06 ns
   * - Setup on sign-off's extraction before the ECO
     - −0.263 ns
     - +0.143 ns
   * - Worst 20 core-clock paths with delay cells
     - 16 (fall histogram, up to 2.08 ns)
     - 9 (eight in the rise histogram with 1.34 ns, at +0.27 ns or more)

Fix: ECO in rounds (trial T8a)
------------------------------

T8's ECO judged its sizing and pin swaps on the old wires, and the resizer estimates the wires of every
net it touches, so the single round read 0.19 ns better than its routed result. The ECO now works in
rounds: it repairs, routes the changed nets (pin-swapped cells included, whose nets the single round
had left with their old wires), extracts the layout and times it again, until setup reaches +0.02 ns or
three rounds have run. The extraction runs in an OpenROAD session of its own, since
``extract_parasitics`` drops the router's patches from the database it runs on. The first try, with
the extraction in the ECO's own session, failed sign-off's routing check ("no wire has a patch").

T8a ran the new ECO stage on T8's routed layout (4 threads):

::

  ECO round 1 starts at setup -0.263 ns
  ECO round 1 changed 15 cells on 47 nets, and took the wires off 19 of them
  Round 1 routed and extracted:  worst slack max -0.104
  ECO round 2 changed 13 cells on 51 nets, and took the wires off 20 of them
  Round 2 routed and extracted:  worst slack max  0.014
  ECO round 3 changed 2 cells on 6 nets, and took the wires off 2 of them
  Round 3 routed and extracted:  worst slack max  0.055

Sign-off's parasitics, slack, routing, antenna and electrical checks passed on T8a in a partial run
(setup +0.055 ns at slow, hold +0.114 ns at fast), so the flow's extraction and sign-off's agree here
as well. Its LVS check passed 11 of its 12 items, the comparison of the top included. The twelfth
needs the partition's own sign-off report, which the trial's build folder did not hold.

Sign-off of T8b
---------------

A whole run of the sign-off command on T8b (8 threads, its own ``--out``, without ``--record``) ended
``SIGNOFF PASS tia_tile: 31 passed; not applicable: frozen, rebuilt, faults`` (DRC 14,089 s, clean).

::

  PASS  slack        setup/func/slow_1p08V_125C 0.143 ns, hold/func/fast_1p32V_m40C 0.111 ns;
                     shift setup +18.14 ns, hold +0.113 ns
  PASS  electrical   worst slew 0.1916 ns (0.5952), capacitance 20.64 fF (64) at slow
  PASS  clocks       clock slew 81.241 ps at typical (150)
  PASS  ir           0.09075 % (at most 1)
  PASS  power        71.77 mW on the run test=workload, mode func, typical
  PASS  goals        die_area_um2 6.1809e+06 (at most 6.3058e+06)

It placed 14,072 cells in the top (T8: 14,175), for 283,041 um2.

Own checks of T8b
-----------------

The tile's own checks ran on T8b with P10 in each instance, all passing.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - T8
     - T8b
   * - Flat timing, both modes, slow and fast
     - 0 ns
     - setup −0.084 ns at slow, every other group met
     - no violation
   * - Core insertion, tile pin to any flop or SRAM, slow and fast
     - 5.1 ns
     - 4.234 ns, 1.762 ns
     - 4.295 ns, 1.784 ns
   * - Core skew across the tile, within a partition, slow
     - 0.8 ns, 0.5 ns
     - 0.691 ns, 0.249 ns
     - 0.676 ns, 0.249 ns
   * - Core clock at the partition pins, slow
     - 2.0 ns
     - 1.809 to 1.902 ns
     - 1.879 to 1.903 ns
   * - Forwarded-clock skew, insertion and data spread, four lanes, slow
     - 0.2, 2.7, 0.4 ns
     - 0.021, 1.406, 0.064 ns
     - 0.021, 1.406, 0.064 ns
   * - Floorplan, scan chains, scan shift, four-state simulation
     - pass
     - pass
     - pass

The four-phase latency runs on T8b's routed netlist, and on it with its SDF at slow and at fast, gave 7
and 8 cycles with the four pins identical in each of the six phase sets, as on T7.

The hand-off views of T8b (``make views``) and their comparison with flat timing and with the layout
(``make handoff-compare``) passed, the Liberty views within 4.1 ps at every corner and the abstract
with its 140 lane pins as the layout.

Not run or not checked on T8b: the lane table, which waits for a clean build. T8a ran no own check.
