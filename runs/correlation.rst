Wire parasitics: flow against sign-off
======================================

Cause
-----

Until P8 and T6 the flow estimated wires with the platform's ``setRC.tcl`` and read its own
extraction at the nominal corner for both corners, while sign-off extracts the same layout with the
same OpenRCX rules and scales capacitance per corner through the SPEF header (``*C_UNIT 1.12 PF`` at
slow, 0.88 at fast, resistance unscaled), with the cut resistances of the technology LEF (20 ohm for
Via1 to Via4, where ``setRC.tcl`` sets 2). T6's routed flow read +0.06 ns of setup where sign-off
read -0.358 ns. Its worst paths ended in weak cells on long wires, which the estimates had made
lighter than extraction: the ``sg13g2_nand3_1`` and ``sg13g2_nor2_1`` at the end of the worst path
read 83 and 68 fF at global route with ``setRC.tcl``, and 109 and 113 fF once routed and scaled. The
capacitance and setup margins of the flow (50% and 0.2 ns at the tile) rested on such ratios.

Fix
---

``scripts/layer_rc_fit.py`` fits resistance and capacitance per micrometre of each routing layer to
sign-off's nominal extraction of P8 and T6 (27,007 default-width nets of at least 5 um, 14,166 in P8
and 12,841 in T6), against each net's routed length per layer, after taking off its cuts at sign-off's
cut resistances. It writes ``flow/platform/layer_rc.tcl`` (``make tia_tile-layer-rc``), which every
stage of both levels sources in place of ``setRC.tcl`` (``LAYER_PARASITICS_FILE``, and a hook for
detailed placement, which sources ``setRC.tcl`` itself) and which sets each corner with sign-off's
capacitance scale.

=========  ==========  ======  =======  ============  =============
Layer      Routed um   fF/um   ohm/um   setRC fF/um   setRC ohm/um
=========  ==========  ======  =======  ============  =============
Metal2        543,054  0.142   0.446    0.169         2.54
Metal3        770,108  0.163   0.444    0.183         1.54
Metal4        274,092  0.157   0.437    0.166         0.63
Metal5        609,312  0.202   0.442    0.086         0.68
TopMetal2      18,899  0.133   0.007    none          none
=========  ==========  ======  =======  ============  =============

The capacitance fit has R^2 0.962 and the resistance fit 0.9996. On nets of 100 um and more, extracted
capacitance lies between -32% and +28% of the fit (5th and 95th percentiles). Metal1 carries no routed
wire and TopMetal1 too little, so both take the technology LEF's values.

Every reader of the flow's extraction now takes it at sign-off's corner scales
(``flow/platform/corner_spef.tcl``, a copy of the SPEF with the corner's ``*C_UNIT`` in the build
folder): the partition's timing views, the tile's hand-off views, the clock figures, the flat checks,
and a routed report of each level (``make tia_channel-routed-timing``, ``make tia_tile-routed-timing``,
one corner a session, the SPEF read before the constraints as sign-off reads it). OpenSTA honours the
header: net ``_00_`` of P8 reads 1.19 fF nominal, 1.33 fF at slow and 1.05 fF at fast.

Before and after
----------------

Setup at slow and hold at fast, in ns. Before: P8 and T6 as they were built, read again with each kind
of parasitics. After: P9 and T7, built with the fit by ``make signoff`` in clean clones of 8390f9c and 6b25d27, which
gave the same figures.
"Global route" is the flow's estimate on ``5_1_grt.odb``; "final report" is the flow's stock report,
nominal extraction at both corners; "routed report" is the new report.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Final report
     - Routed report
     - Sign-off
   * - P8 (setRC)
     - +0.215 / +0.081
     - +0.420 / -0.016
     - +0.230 / +0.0455
     - +0.230 / +0.0455
   * - T6 first route (setRC)
     - -0.267 / +0.098
     - +0.059 / +0.100
     - -0.358 / +0.1005
     - -0.358 / +0.1005
   * - P9 (fit)
     - +0.26
     - +0.48
     - +0.4009 / +0.0595
     - +0.4009 / +0.0595
   * - T7 first route (fit)
     - -0.15
     - +0.19
     - -0.0050 / +0.1232
     - -0.005 (sign-off's extraction in the ECO stage)
   * - T7 after the ECO
     - no global route
     - +0.21
     - +0.0266 / +0.1232
     - +0.0266 / +0.1232
   * - P11 (fit, release build)
     - +0.26
     - +0.52
     - +0.4388 / +0.0530
     - +0.4388 / +0.0530
   * - T9 (fit, release build, no ECO round)
     - +0.06
     - +0.34
     - +0.1431 / +0.1107
     - +0.1431 / +0.1107

The routed report equals sign-off to the tenth of a picosecond wherever both were run. The worst net
capacitance against its limit agrees as well: P8 272 fF of 300 in both, P9 7.0 fF of 64 at an SRAM
output in both, T7 16.3 fF of 64 at an SRAM output in both, T9 20.6 fF of 64 at an SRAM output in
both. P11 and T9 are the release build of 28372be (record t9_release_build.rst).

With the fit, the global-route estimate came within 0.14 ns of sign-off at the partition (pessimistic)
and 0.15 ns at the tile, against 0.015 and 0.09 ns before (T6's figure then came from a repair that
had already aimed at it). Its value lies in the nets rather than the worst slack: for nets of 0.1 pF
and more routed, routed over estimated capacitance had a 99th percentile of 1.41 (P8) and 1.34 (T6)
with the fit, against 2.43 and 3.23 with ``setRC.tcl``, read on P8's and T6's global routes.

Worst tile paths
----------------

T6's sign-off read three classes of setup miss at slow before its ECO:

.. list-table::
   :header-rows: 1

   * - Class
     - T6, before the ECO
     - T7, first route
   * - ``u_reg_port/access_addr`` through the register decode to the skew unit's clock-gate enable
       (``sg13g2_nor2_1`` at 113 fF, ``sg13g2_nand3_1`` at 109 fF)
     - -0.358 ns
     - not among the 40 worst paths of ``core_clk`` (the 40th at +0.455 ns)
   * - ``stream_ready`` through the stream merge to a slot's clock-gate enable (``sg13g2_nor2_1`` at
       130 fF)
     - -0.185 ns
     - +0.252 ns, the 20th worst
   * - Skew histograms' increment, ``stage2_from_older`` to ``newer_count``, through ``sg13g2_buf_1``
       placement buffers at 78 to 90 fF
     - -0.112 ns
     - -0.005 ns (``u_fall_hist/newer_count[30]``); 18 of the 20 worst paths, the 19th being the
       same histogram's SRAM write (+0.090 ns)

The worst 20 paths at slow were read on T7's first route with sign-off's extraction of it (the one
that the ECO stage reads). All three classes were weak drivers on wires that the flow's estimate made
lighter than extraction, so the fix was made in the flow's estimates, not in margin or placement: with
the fitted figures the repairs sized and buffered those nets. The first class left the worst paths and
the second kept 0.25 ns. The third is a 32-bit increment
with forwarding in one cycle, which the plan budgets at a full period; it reached -0.005 ns at the first
route, and the tile's ECO swapped pins on three cells to +0.027 ns. The register decode and the
stream merge were not moved, and no enable was registered next to its gate, since neither was needed.
That account of the third class is incomplete. T8 showed that these paths also carry hold delay cells
for the SRAM inputs (1.40 ns on T7's worst path), which the repair after the tree had put on the
increment logic. The T8 record gives the cause and the fix.

Margins
-------

No margin was changed. With the fit, no net of 0.1 pF or more read more than 1.43 times its
global-route estimate in P8, or 1.53 in T6, so the partition's 50% capacitance margin after global
routing could come down to about 35%; that was not tried. The placement estimates still read routed
nets up to 3.3 times lighter (detours), so the 30% and 50% margins at placement stay. The tile's 0.2 ns
setup margin stays, since its placement estimate read T6's worst setup 0.40 ns better than sign-off.

Not run or not checked
----------------------

The fit was made once, on P8 and T6, and was not refitted on P9 to P11 and T7 to T9. The "Global
route" figures of P9 to P11 and T7 to T9 are the flow's own reports, while those of P8 and T6 were read
again on their global-route databases. The hand-off SPEF stays nominal, as the flow wrote it.
