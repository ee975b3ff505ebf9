T4: tile on P7's views, with T3's fixes
=======================================

T4 built ``tia_tile`` on the views of the routed partition P7, with the fixes that T3 called for:
balance buffers of ``sg13g2_buf_4`` with sharpening behind them, clock nets split at the Liberty
fanout of 8, and 40% of slew and capacitance margin in every repair. It ran to GDS (detailed routing
took 1 hour 9 minutes on 6 threads beside other runs, and ended with no violation), but no sign-off
run was made on it: what it showed changed the flow first.

Flow figures (the flow's own reports):

::

  4_repaired.rpt   slow  setup wns   0.091  hold wns   0.217   (after the tree, 0.2 ns setup margin)
                   fast  setup wns   1.049  hold wns   0.143
  6_finish.rpt     worst slack max 0.36; hold violation count 0; max slew violation count 0
                   max cap violation count 1
  5_2_route.log    Number of violations = 0

Two causes were read on its databases in OpenROAD sessions of their own, with the flow's extraction
(``6_final.spef``), not with sign-off's:

* Clock slew. At the typical corner the worst clock pin read 89.5 ps, and no pin passed 140 ps,
  against T3's 315.5 ps behind the ``sg13g2_buf_2`` balance buffers. The clock fix holds, and the
  pending row for clock slew was taken out.
* The ``test_mode`` net. After placement it was still one ``sg13g2_buf_2`` (the port buffer)
  driving 13 pins over 2,945 um (its bounding box), to the four partitions and the top's reset
  bypasses and test clock mux, as in T3, whose sign-off read 3.254 ns of slew on it (limit 2.507).
  Every mode holds ``test_mode`` constant, and the flow's repair skips a net under case analysis.
  On T4's tree database, repair with the case analysis lifted added 2 buffers, resized 2 cells,
  and left no slew or capacitance violator in the flow's view. The tree stage now does this.
* Capacitance. With 40% margin, a repair buffer (``place5438``, ``sg13g2_buf_1``, Liberty limit
  300 fF) drove a 980 um net that placement estimated at 0.17 pF and the final report read at
  0.33 pF, with four antenna diodes on it. Against 90% of Liberty's limits, two pins were over
  (0.33 and 0.29 pF), both ``sg13g2_buf_1``; the same reading of T3 showed four, where sign-off
  found five. Long routed nets in the tile read up to twice their placement estimate, so a
  margin alone does not hold them. Scaling the estimate's wire capacitance by 1.5 was tried on
  T4's placement and read setup at −1.04 ns against +0.11 ns, so the scale is not global; the
  flow's mode of the constraints now holds every driver to 250 fF instead, which with 50% margin
  repairs a net above 0.125 pF: on T4's placement, 597 more buffers (0.3% more area), slack
  unchanged at +0.11 ns.

Before and after, for the next tile run (T5): ``test_mode`` is repaired at the tree stage,
``CAP_MARGIN`` is 50, and the flow's mode sets ``set_max_capacitance 0.25``.
