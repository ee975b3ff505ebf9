T6: tile with a wider logic band, and its setup ECO
===================================================

T6 is T5 with a logic band of 160 um under the skew SRAMs in place of 100 um, built on P8's views in
the checkout that built P8 and T5. Its north strip is 309.96 um and its die 3,561.60 by 1,659.42 um
(T5: 249.48 um and 1,598.94 um).

Cause
-----

T5's detailed routing did not converge in the band under the SRAMs. Its global routing had been read
as clean from the first route's report, but each incremental reroute after the repair ended with

::

  [WARNING GRT-0115] Global routing finished with congestion.

and the last congestion report listed 24 gcells over by one horizontal track. All lie in the band
(y 1,339 to 1,454 um) and all in the columns of the TopMetal1 straps (x 1,080, 1,721, 1,836, 2,138,
2,441 and 2,477 um), where the straps' via stacks from the Metal1 rails take horizontal tracks on
Metal3 and Metal5 in every row. Every bus between the top and the partitions crosses those columns
east to west, and over the SRAMs only Metal5 (between the SRAM grid's straps) and TopMetal2 are free,
so the band's width in tracks, not its cell area (39% utilized), bounds it. The router's 84 remaining
violations lay there and over the SRAMs' lower edge on Metal5.

Trials
------

Each was judged at global route, on T5's databases or on a placement of its own:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - a
     - T5's tree database; Metal5 capacity halved over each SRAM and a 10 um strip below it
       (``set_global_routing_region_adjustment``)
     - total overflow 82 (Metal3 25, Metal5 54, TopMetal2 3): the traffic moved into the band
   * - b
     - as a, with Metal3 and Metal4 also reduced in the strip
     - total overflow 136; the region adjustments raised the reported Metal3 and Metal4 resources
       (Metal4 from 208,483 to 12,920,081), so the command was not used further
   * - c
     - 160 um band (``TILE_LOGIC_BAND_MIN``), from synthesis
     - no overflow in the first route or in any incremental reroute; detailed routing converged
   * - d
     - as c, with the Metal5 adjustment of a over the SRAMs only
     - as c; not kept, since c needs no adjustment

Trial c's placement first stopped in the resize stage:

::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'input2204/A' is dont_touch.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net tb_sync

Placement had pulled the kept port buffer of ``tb_sync`` toward the time-base counter, far from its
pin. ``port_buffers.tcl`` now places that buffer beside the pin on the west edge. T6 is trial c with
that fix.

Flow figures
------------

The flow's own reports, on 7 threads (detailed routing) and 8 (final stages):

::

  4_repaired.rpt      slow  setup wns  -0.114  hold wns   0.293   (0.2 ns setup margin in the repair)
                      fast  setup wns   1.049  hold wns   0.139
  5_1_grt.log         Metal3 29.35%  Metal5 19.46%  TopMetal2 8.77%  total overflow 0, no GRT-0115
  5_global_route.rpt  worst slack max -0.27   tns max -0.76   (global-route parasitics)
  5_2_route.log       violations 5269, 683, 438, 6, 0; GRT-0012 Found 87 antenna violations;
                      GRT-0015 Inserted 148 diodes; violations 1229, 65, 48, 0; 20 min 50 s
  6_finish.rpt        worst slack max 0.06   max cap violation count 4 (against the flow's 250 fF)

.. list-table::
   :header-rows: 1

   * - Figure
     - T5
     - T6
   * - North strip
     - 249.48 um
     - 309.96 um
   * - Overflow after the repair's reroutes
     - 24 gcells by one track
     - 0
   * - Detailed routing
     - 84 violations, stopped after 35 minutes on the fourth iteration
     - 0 violations in 21 minutes, antenna repair included
   * - Global placement
     - 6 min 35 s
     - 1 min 58 s

Setup ECO
---------

Sign-off's timing group on the routed tile (``--only timing,levels``) read:

::

  FAIL  slack   setup/func/slow_1p08V_125C: -0.35785 ns, u_reg_port/access_addr[1]$_DFF_P_/Q to
                u_tile_csr/u_gate_skew/u_cell/GATE; 8 of 4645 endpoints miss, by 0.8014 ns in all
        hold_slack_ns=0.099815

The flow's final report had read +0.06 ns. The worst path ends in weak cells driving long wires
that sign-off's slow extraction (capacitance 1.12 times nominal) reads heavier: a ``sg13g2_nor2_1``
at 113 fF (1.84 ns) and a ``sg13g2_nand3_1`` at 109 fF (1.20 ns). The others are a clock-gate enable
in ``u_stream_merge`` behind ``stream_ready`` and the skew histograms' increment paths.

``flow/tia_tile/eco_timing.tcl`` is a stage on the routed database, run by ``make tia_tile-eco``: it
reads sign-off's own extraction of the tile (a run of the parasitics check alone), repairs setup with
0.1 ns margin by resizing and pin swaps, legalizes only the changed cells, routes their nets again and
refuses any routing violation. It writes the flow variant ``eco``, whose final report and GDS are the
tile's results. Buffering was left out: it needs global routes of the nets, which a routed database
read back does not keep (``RSZ-0074``).

::

  7_eco.log   worst slack max -0.358 before, 0.157 after repair (old wires)
              RSZ-0051 Resized 7 instances: 7 up; RSZ-0043 Swapped pins on 3 instances
              7 cells changed on 18 nets, rerouted
              violations 119, 13, 13, 0; GRT-0012 Found 0 antenna violations

The script's count of wires that it took off those nets read 0: their old wires were already gone when
it looked, after the resize under an incremental global route, and why was not traced. Detailed
routing routed them anew. Whether every changed net is connected is left to sign-off's routing and LVS
checks.

The timing group on the ECO's layout then passed every slack item: setup +0.033 ns (slow), hold
+0.0997 ns (fast). Clock slew, electrical rules and ``levels`` passed in both timing runs, so their
pending rows were taken out.

Own checks
----------

On the ECO's layout (``make tia_tile-clocks``, ``-lanes``, ``-flat``, ``-check-floorplan``,
``-scan-sim``, ``-xsim``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - T6
   * - Core insertion, tile pin to any flop or SRAM, slow
     - 5.1 ns
     - 3.786 ns
   * - Core skew across the tile, slow
     - 0.8 ns
     - 0.569 ns (T3: 0.359)
   * - Core skew inside each partition, slow
     - 0.5 ns
     - 0.285 ns
   * - Core clock to the partition pins, slow
     - 2.0 ns
     - 1.587 to 1.622 ns
   * - Lane capture skew, all four instances
     - 0.2 ns
     - 0.017 ns slow, 0.009 ns fast
   * - Lane insertion
     - 2.7 ns
     - 1.340 ns slow, 0.597 ns fast
   * - Lane data spread
     - 0.4 ns
     - 0.053 ns slow, 0.022 ns fast

The tile's core skew grew from T3's 0.359 ns because the top's sinks now spread over a 160 um band
(top skew 0.423 ns); it stays within the limit.

Antenna probe
-------------

Sign-off's antenna check cannot see the nets into the partitions, whose abstract carries no antenna
values. A stricter copy of the kit's antenna deck, in which a driver that only a higher metal joins does
not protect a gate, was run once by hand on the ECO's GDS (klayout, 17 minutes). It is not part of
``make``. It flagged six gates against the limit of 200:

.. list-table::
   :header-rows: 1

   * - Gate
     - Net
     - Worst cumulative ratio
   * - ``hold9338``, ``hold8847`` (``sg13g2_dlygate4sd3_1``, top)
     - ``channel_csr_rdata[46]``, ``[48]`` (partition 1's output)
     - 385.1, 378.0
   * - ``hold8880`` (top)
     - ``channel_csr_rdata[72]`` (partition 2's output)
     - 377.7
   * - ``hold9050`` (top)
     - ``channel_csr_rdata[6]`` (partition 0's output)
     - 376.4
   * - an input gate inside ``u_channel2`` at x 1,849.6, y 1,320.0 um
     - a net from the top
     - 269.8
   * - an input gate inside ``u_channel0`` at x 79.8, y 1,267.1 um
     - a net from the top
     - 200.5

The four hold cells were inserted by the repair after global routing, after ``antennas.tcl`` had placed
a diode beside every gate that a partition drives, so none of them has one. Placing diodes beside the
gates that the partitions drive once more after that repair, and beside the partitions' inputs on the
nets it changed, is the next step; it was not made, since it changes the layout that the sign-off run
below judged.

Sign-off
--------

The whole run (``signoff run signoff/tia_tile.toml -j 12 --record``, in the checkout at commit 062f51b,
beside the own checks and other runs) took 3 hours 32 minutes, 3 hours 22 of them in DRC:

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       13 of 13 items passed      slew 93.813 ps (at most 150); 0 of 1986 pins over
  PASS  electrical   19 of 19 items passed
  PASS  ir           2 of 2 items passed        VDD 0.10225 % (at most 1), VSS 0.10067 %
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  PASS  mutants      2 of 2 items passed        survivors 0, 10, 22, 28 (all) and 104 (control)
  figures: setup_slack_ns=0.032839 hold_slack_ns=0.099707 power_mw=74.167 cell_area_um2=2.862e+05
  SIGNOFF PASS tia_tile: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The tile bench's kept-bin check, added after this run, catches survivors 0 and 22.

``make signoff`` in a clean clone of commit 16909ee, with an empty build folder and 6 threads, then
rebuilt both levels: the partition to GDS in 62 minutes and the tile with its ECO in 45. Its netlists
and DEFs equal P8's and T6's byte for byte, its GDS geometry is identical (KLayout's layout compare),
and its SPEF differs only in the date line. Its partition run ended ``SIGNOFF PASS tia_channel`` with
P8's figures, and every own check of both levels passed. Its tile run was still in DRC when this record
was written.
