P22 and T20: setup rounds after global routing
==============================================

P21 (``make signoff`` of 1c07caf, record "P21") failed the partition's setup by 0.176 ns on the jitter
offset after three route ECO rounds, and its utilization read 51.54%. This record covers the cause of
the setup miss, the two fixes tried on P21's databases, the diagnosis of the smaller core's overflow,
and the ``make signoff`` runs that followed.

Where P21 lost its margin
-------------------------

The repair hook after global routing met its 0.3 ns margin (``final ... 0.301``), and the stage then
reported +0.111 ns. Between the two, the hook's hold repair put in 17 buffers, detailed placement
legalized them (largest move 56.8 um) and the changed nets were routed again::

    final |  0 |  3 |  7 |  0 |  5 | +0.0% |  0.301 | -6.6 | 0.0 |  0 | u_interval_calc/period\[29\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 17 hold buffers.
    max displacement           56.8 u
    slow  setup wns   0.111 tns     0.000  hold wns   0.173 tns     0.000

Detailed routing then read −0.052 ns on the flow's extraction at sign-off's scales. Timed on P21's
global routing database, the worst path at slow ran from ``u_interval_calc/period[2]`` at +0.111 ns;
with the extraction of the first detailed routing read in, it ran from
``u_channel_csr/jitter_config[7]`` to ``jitter_offset[29]`` at −0.032 ns. The configuration flop's
output runs about 400 um from the histogram channel to the interval calculation (227 fF estimated,
272 fF routed), and the subtraction behind it is a ripple chain of ``sg13g2_nand3_1`` and
``sg13g2_nand2`` cells, about 6 ns at slow.

The route ECO resizes cells and swaps pins, legalizes the resized cells with every other cell locked,
and routes their nets again. In P21 each round's repair reached its target on the old wires, and the
new wires took it back::

    round   repair, old wires   moved at most   routed and extracted
    1       +0.114              110.6 um        −0.005
    2       +0.117                              −0.129
    3       +0.098              72.1 um         −0.176

Trials on P21's databases
-------------------------

Both trials ran in scratch folders on copies of P21's databases, with the flow of P21 otherwise.

- ECO with local legalization (P22t1). Each resized cell was legalized with only the cells within
  10 um of it free to move (30 and 90 um when that failed), with a margin of 0.25 ns and four rounds.
  Detailed routing from P21's global routes repeated P21's −0.052 ns, so routing repeats at another
  thread count. Round 1 resized 19 cells to +0.252 ns on the old wires, changed 305 cells on 567 nets,
  and read −0.031 ns once routed again. Legalizing near the cell did not keep the repair, so the ECO
  stays as it was and the trial was stopped in round 2.
- Setup rounds after global routing (P22t2). After the hook's antenna repair, up to three rounds of
  setup repair, legalization, incremental routing and antenna repair run until the 0.3 ns margin is
  met. From P21's tree database::

      Setup round 1 after global routing starts at 0.111 ns
      Setup round 2 after global routing starts at 0.235 ns
      Setup round 3 after global routing starts at 0.235 ns
      slow  setup wns   0.228 tns     0.000  hold wns   0.173 tns     0.000
      Routed, before the ECO, worst of both corners:
      worst slack max 0.081
      worst slack min 0.011
      Partition ECO round 1 starts at setup 0.081 ns

  The router ended with 0 violations and the ECO needed no round. This became commit 02c3cb8.

The smaller core
----------------

A trial of 02c3cb8 on the core of 1,821 sites by 347 rows (P22t3), with global routing allowed to end
congested, ended with 54 overflows (Metal2 6, Metal3 9, Metal4 20, Metal5 19) in 45 gcells at x 760
to 860 um and y 660 to 780 um. The edge FIFO strip ends at x 800.5 um, so these gcells lie under its
south-east corner and at the foot of the east column. Of the nets that the congestion report names
in them, 206 belong to ``u_interval_calc``, 90 to ``u_edge_fifo`` and 33 to ``u_channel_csr``; the
interval calculation, returned below the strips, sits at that corner. A further trial that padded the
interval calculation's cells by one site on each side (``set_placement_padding`` in the placement
hook) ended with the same 54 overflows, gcell for gcell, so the padding did not reach the placement,
and it was not taken further. Utilization stays a listed miss on P20's core, with three cores for 52%
tried (records P21 and P22).

``make signoff`` of 02c3cb8 (P22a, T20a)
----------------------------------------

The run went in a fresh clone with an empty build folder and an empty home folder
(``SIGNOFF_CORES=8``, ``CHANNEL_SIGNOFF_CORES=6``, ``TILE_SIGNOFF_CORES=12``). The partition took
45 minutes to GDS and repeated P22t2's figures: +0.228 ns after global routing, +0.081 ns routed, no ECO
round. Its sign-off run failed one item, the pending row of the setup miss, which the command
requires to be removed once nothing fails under it::

    FAIL  slack        36 of 37 items passed, 58 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
            tia_channel:slack:setup/func/slow_1p08V_125C: remove the row
    SIGNOFF FAIL tia_channel (not signed off): 27 passed; failed: slack

Every other check passed, and every own check but utilization (51.54%). The tile's flow and own
checks passed on these views. Its sign-off run was stopped, since its levels check would read the
partition's failed verdict. Commit 1e04243 removed the setup row and the tile's levels row and
changed nothing else that the build reads.

``make signoff`` of 1e04243 (P22, T20)
--------------------------------------

The run went as P22a's, in a fresh clone with an empty build folder and an empty home folder, and 23
of its 24 steps passed. The partition's routed DEF and netlist and the tile's routed DEF equal P22a's
and T20a's byte for byte. The sign-off runs::

    PASS  slack        36 of 36 items passed, 90 s
    PASS  drc          3 of 3 items passed, 1355 s
    figures: ... setup_slack_ns=0.081443 hold_slack_ns=0.052514 ...
    SIGNOFF PASS tia_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  levels       1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 6255 s
    SIGNOFF PASS tia_tile: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The failed step is ``channel_area``::

    PASS  core_aspect                  1.5027     1.5 +- 0.003
    FAIL  utilization_pct              51.54      52 +- 0.2

Figures, P21 and T19 against P22 and T20 (sign-off unless marked own):

.. list-table::
   :header-rows: 1

   * - Figure
     - P21, T19
     - P22, T20
   * - Partition setup, slow (ns)
     - −0.176, after three ECO rounds
     - +0.081, no ECO round
   * - Partition hold, fast (ns)
     - +0.059 (own)
     - +0.053
   * - Partition cells (um2), utilization (own)
     - 308,167, 51.54%
     - 308,180, 51.54%
   * - Partition IR drop
     - 0.119%
     - 0.122%
   * - Core skew in a partition, slow (ns, own)
     - 0.442
     - 0.465
   * - Tile setup, slow, and hold, fast (ns)
     - +0.196, +0.086 (flow extraction)
     - +0.256, +0.119
   * - Core insertion and tile skew, slow (ns, own)
     - 4.450, 0.664
     - 4.568, 0.727
   * - Lane skew, insertion, spread, slow (ns, own, tile)
     - not read
     - 0.040, 1.356, 0.066
   * - Tile IR drop
     - not read
     - 0.116%
   * - Power, typical Liberty only (mW, estimate)
     - 15.19 a partition
     - 15.20 a partition, 77.93 the tile

Every other own check passed: flat timing of the tile in both modes and corners, scan shift through
4 and 20 chains, four-state simulation at both levels, floorplan checks, hand-off views within 4.8 ps
of the layout, abstract pins against release 1.1, and the four-phase latency run on the routed netlist
(7 and 8 cycles, spread 0). ``make tia_tile-latency-sdf``, run on this build after ``make signoff``,
passed at slow and fast (6 phase sets, four pins identical in each, 7 and 8 cycles). Mutant
survivors: partition 108; tile 9, 98 and 104. ``runs/signoff.csv`` holds this run's figures.
