Wire parasitics against sign-off on P8 and T6
=============================================

This draft compares the flow's wire estimates and its own extraction with sign-off on the last routed
partition (P8) and tile (T6, first route ``base`` and setup ECO ``eco``). No stage of the flow and no
sign-off run was repeated. Every figure below comes from the databases, SPEF files, logs and sign-off
reports of those runs, read in separate sessions at 4 threads.

Fit of the wire parasitics
--------------------------

``scripts/layer_rc_fit.py`` pairs every routed net in sign-off's DEF of each level with its net in
sign-off's nominal extraction (the ``typ`` SPEF, ``*C_UNIT 1 PF``). It then fits capacitance and
resistance per micrometre of each routing layer by least squares over the nets' routed length per layer.
The resistance fit first subtracts the nets' cuts at sign-off's cut resistances. The fit took 27,007
default-width nets of at least 5 um (14,166 in P8 and 12,841 in T6). Clock nets on non-default rules
were left out of the layer fit and used only for the clock wire average.

=========  ==========  ======  =======  ============  =============
Layer      Routed um   fF/um   ohm/um   setRC fF/um   setRC ohm/um
=========  ==========  ======  =======  ============  =============
Metal2        543,054  0.142   0.446    0.169         2.54
Metal3        770,108  0.163   0.444    0.183         1.54
Metal4        274,092  0.157   0.437    0.166         0.63
Metal5        609,312  0.202   0.442    0.086         0.68
TopMetal1       1,755  0.111   0.013    none          none
TopMetal2      18,899  0.133   0.007    none          none
=========  ==========  ======  =======  ============  =============

Metal1 carries no routed wire and TopMetal1 too little to fit, so both take the tech LEF's values. The
capacitance fit has R^2 0.962 and the resistance fit R^2 0.9996. On the 5,022 nets of 100 um and more,
extracted capacitance lies between -32% and +28% of the fit (5th and 95th percentiles, median +4%), and
resistance within -2% and +3%. Fitted freely, the cut resistances came out at 20.07 to 20.13 ohm for
Via1 to Via4, 4.11 for TopVia1 and 2.23 for TopVia2, against sign-off's 20, 4 and 2.2. The platform's
``setRC.tcl`` sets 2, 0.4 and 0.22 ohm.

On nets routed at least 80% on one layer, extracted capacitance over fitted capacitance spreads as
follows (10th, 50th and 90th percentiles):

=========  ====  ===================
Layer      Nets  Extracted / fitted
=========  ====  ===================
Metal2     5700  0.74, 0.99, 1.27
Metal3     3480  0.81, 1.12, 1.44
Metal4      354  0.63, 0.96, 1.31
Metal5      818  0.69, 1.02, 1.23
TopMetal2    20  0.70, 1.02, 1.28
=========  ====  ===================

Fitted on one level alone, Metal4 reads 0.174 fF/um in P8 and 0.140 in T6, and Metal5 0.162 in P8 and
0.209 in T6. The generated ``flow/platform/layer_rc.tcl`` uses the fit over both levels. Its placement
averages are 0.169 fF/um and 0.438 ohm/um for signal wires (setRC 0.173 and 2.07) and 0.159 fF/um and
0.444 ohm/um for clock wires (setRC 0.145 and 2.49). Each corner gets sign-off's capacitance scale,
1.12 at slow and 0.88 at fast.

The flow's SPEF at each corner
------------------------------

OpenSTA honours a changed ``*C_UNIT``. Net ``_00_`` of P8 reads 1.19 fF of wire from the flow's
``6_final.spef``, and 1.33 fF (slow) and 1.05 fF (fast) from copies whose header says 1.12 and 0.88.
``tia_channel-routed-timing`` and ``tia_tile-routed-timing`` read those copies one corner a session,
the SPEF before the constraints, and report worst setup, hold and capacitance slack. The SPEF must come
first, because the port budgets take the clock arrival when the constraints are read. With the SPEF read
after them, T6's fast hold at ``stream_data[117]`` read 0.069 ns against sign-off's 0.100.

Comparison
----------

The parasitics are (1) global routes of ``5_1_grt.odb`` estimated with the platform's ``setRC.tcl``,
(2) the same estimated with ``layer_rc.tcl``, (3) the flow's final report, (4) the flow's
``6_final.spef`` scaled per corner, and (5) sign-off. Rows 1, 2 and 4 time one corner a session in the
functional mode of the committed constraints. Row 3 is the final report as the flow wrote it, with both
corners in one session, the nominal SPEF at both, and the flow's own mode of the constraints (at the tile
that mode holds every driver to 250 fF). Setup is the slow corner's, hold the fast corner's, in ns.
Capacitance is the pin with the least slack against its limit at either corner, in fF, at the slow
corner unless marked. T6 ``eco`` has no global route of
its own.

========  =================  ======  =======  ========================================
Run       Parasitics         Setup   Hold     Worst capacitance
========  =================  ======  =======  ========================================
P8        (1) grt, setRC     +0.215  +0.081   8.8 of 64, SRAM ``B_DOUT[9]`` (fast)
P8        (2) grt, layer_rc  -0.146  +0.055   247 of 300, ``jitter_nominal[15]``
P8        (3) final report   +0.420  -0.016   245 of 300, ``fifo_level[2]``
P8        (4) scaled SPEF    +0.230  +0.0455  272 of 300, ``fifo_level[2]``
P8        (5) sign-off       +0.230  +0.0455  272.4 of 300, ``fifo_level[2]``
T6 base   (1) grt, setRC     -0.267  +0.098   22.3 of 64, SRAM ``B_DOUT[0]`` (fast)
T6 base   (2) grt, layer_rc  -0.319  +0.101   21.3 of 64, SRAM ``B_DOUT[0]``
T6 base   (3) final report   +0.059  +0.100   410 of 250, core clock root buffer
T6 base   (4) scaled SPEF    -0.358  +0.1005  17.5 of 64, SRAM ``B_DOUT[16]``
T6 base   (5) sign-off       -0.358  +0.1005  17.54 of 64, SRAM ``B_DOUT[16]``
T6 eco    (3) final report   +0.218  +0.100   410 of 250, core clock root buffer
T6 eco    (4) scaled SPEF    +0.033  +0.1004  17.5 of 64, SRAM ``B_DOUT[16]``
T6 eco    (5) sign-off       +0.033  +0.1004  17.54 of 64, SRAM ``B_DOUT[16]``
========  =================  ======  =======  ========================================

The scaled SPEF gives sign-off's slack to the picosecond at every corner: P8 fast setup +2.2119 and
slow hold +0.2120, T6 fast setup +1.0520 and slow hold +0.2950, each as sign-off. Sign-off's T6
``base`` figures come from a sign-off run of the timing check on that variant.

T6's failing path shows what the estimates missed. Its last two nets, driven by ``sg13g2_nand3_1`` and
``sg13g2_nor2_1``, read 83 and 68 fF with setRC at global route, 97 and 102 fF with ``layer_rc.tcl``,
and 109 and 113 fF once routed and scaled. The path's slack went from +0.869 (setRC) to -0.319
(``layer_rc.tcl``), against -0.358 routed.

Net capacitance, estimate against extraction
--------------------------------------------

Every net's wire capacitance at the slow corner was read from each estimate and from the scaled SPEF.
For nets of at least 0.1 pF routed, the ratio of routed to estimated capacitance was:

=======  ============================  ====  ======  ====  ====
Run      Estimate                      Nets  Median  p99   Max
=======  ============================  ====  ======  ====  ====
P8       global route, setRC            212  1.30    2.43  3.24
P8       global route, layer_rc         212  1.03    1.41  1.43
P8       placement, setRC               212  1.36    3.28  3.56
P8       placement, layer_rc            212  1.24    3.01  3.27
T6 base  global route, setRC            814  2.12    3.23  3.35
T6 base  global route, layer_rc         814  1.06    1.34  1.53
T6 base  placement, setRC               814  1.38    1.86  2.08
T6 base  placement, layer_rc            814  1.26    1.71  1.91
=======  ============================  ====  ======  ====  ====

The placement estimates were made on the placement of ``5_1_grt.odb``. Setup and hold from them, in the
same sessions as rows 1 and 2, were:

=======  ===================  ======  ======
Run      Estimate             Setup   Hold
=======  ===================  ======  ======
P8       placement, setRC     +0.358  -0.084
P8       placement, layer_rc  +0.240  +0.059
T6 base  placement, setRC     +0.226  +0.134
T6 base  placement, layer_rc  +0.041  +0.083
=======  ===================  ======  ======

Margins
-------

The margins in ``config.mk`` were left as they are. The figures bear on them as follows.

* ``ROUTE_CAP_MARGIN`` 50 (partition). With ``layer_rc.tcl``, no net of 0.1 pF or more read more than
  1.43 times its global-route estimate in P8, or 1.53 times in T6, where 35% would hold every such net
  under its limit. With setRC, it took 69% to 70%.
* ``CAP_MARGIN`` 30 (partition) and 50 (tile). Still needed. The placement estimate barely changes,
  and routed nets read up to 3.3 times it in P8 and 1.9 times in T6, mostly from detours.
* ``SETUP_SLACK_MARGIN`` 0.2 (partition). With ``layer_rc.tcl``, P8's placement estimate read the worst
  setup 10 ps better than sign-off, and its global-route estimate 0.376 ns worse, so the figures do not
  call for it.
* ``SETUP_SLACK_MARGIN`` 0.2 (tile). Still needed where the tile repairs on placement estimates, which
  read T6's worst setup 0.40 ns better than sign-off. At global route, ``layer_rc.tcl`` read it 0.039 ns
  better, against 0.091 with setRC.
* The tile constraints' 250 fF driver limit in the flow's mode carries T3's and T4's ratios of 1.57 and
  2 between routed and estimated capacitance. At global route those ratios are now 1.53 at most.

What was not run
----------------

No flow stage ran with ``layer_rc.tcl`` except detailed placement on P8's ``3_4_place_resized.odb``,
as a test of the hook, so no figure here comes from a repair driven by the new values. The
``global_route`` estimates read the guides stored in ``5_1_grt.odb``. The partition and hand-off timing
views, clock figures and flat tile clocks were each written once from rel8's results, to test the
scaled reading, and not compared with earlier views. ``flow/tia_tile/report_stage.tcl`` still reads the
nominal SPEF.
