R1 and R2: the revision 1 ECO
=============================

Revision 1 adds ``TB_STATUS.RESTARTED`` and ``ID.REVISION`` ("Interface", Tile registers) to the routed
release 1.0 tile. The RTL change is ``eco/rev1/rtl.patch``, applied with the bench's patches to a copy
in ``build/eco/rev1/``. The ECO is ``flow/tia_tile/eco_rev1.tcl`` on release 1.0's final database
(flow variant ``eco``, after its setup ECO), written as the flow variant ``rev1``. R1 is the ECO on a
development build (partition P12, release 1.0 tile T10). R2 is the ECO in the ``make signoff`` of a
clean clone of ae2a75b (P13, T11).

The change
-----------

The script finds every start register it reads by its RTL name, builds the new logic from cells of the
kit, places each new cell at the mean of the cells it connects to, and legalizes the new cells with
every start cell locked. It then takes the wires off the new cells' nets and routes them incrementally,
repairs antennas, and extracts the tile in a session of its own. Hold and setup repair in rounds was
ready, but the change met both at the first extraction, so no round ran.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Logic
     - Cells
   * - Address decode (every bit but 1 and 2 low), ``TB_STATUS`` and ``ID`` selects
     - three ``nor4_1``, two ``nor2_1``, one ``and4_1``, one ``and3_1``
   * - Read and clearing-write qualifiers
     - ``nor2b_1``, ``and3_1``, ``and2_1``
   * - Restart detect and flag next state (a restart wins over a clear)
     - ``nand3b_1``, ``nor2b_1``, ``nand2b_1``
   * - Flag flop ``u_tile_csr/restarted``, on the core reset and a leaf net of the core clock tree
     - ``sdfrbpq_1``
   * - Read data, bit 2 of ``TB_STATUS`` and bit 8 of ``ID``
     - two ``and3_1``, two ``or2_1``

Three start cells are rewired and none is resized. The D pins of ``u_tile_csr/access_rdata[2]`` and
``[8]`` now take an ``or2_1`` of their old read-mux net and the new term, because release 1.0 reads 0
at those bits for both addresses. The scan input of ``u_tile_csr/access_done`` takes the flag flop's
output, which puts the flag flop on chain 16 and lengthens it from 496 to 497 flops. The write decode
of release 1.0 is not touched: the clearing write is decoded anew from the access registers, since
release 1.0's decode has no net for a write to 0x0006.

R1: development build
---------------------

The first R1 failed sign-off's equivalence check against the patched RTL's synthesis::

  FAIL  equiv        5 of 6 items passed
        fail registers: 1 of 1985 registers' next states differ from the synthesised netlist: u_tile_csr.restarted

``u_time_base/sync_sample`` and ``sync_previous`` reset to 1, and the kit has no flop with a set, so
synthesis keeps both inverted in flops with a reset. The restart gate had read their outputs as true
values. The script now tells such a register by its name (``$_DFF_PN1_``) and takes the other sense,
and the equivalence check passed on the second R1. The fill cells came back at the same names and
places, so the frozen table's exception for them matched nothing and failed, and it was removed.

::

  8_rev1_change.rpt  Sync samples stored inverted
                     Flag flop goes ahead of u_tile_csr/access_done$_DFF_PN0_ on the chain,
                     after u_tile_csr/answer_data\[29\]$_DFF_P_
                     Routing ends with 0 violations
                     Cells added 18, resized 0, moved 0, removed 0; nets rerouted 46
                     Timing before: setup 0.143 ns, hold 0.113 ns. After: setup 0.143 ns, hold 0.113 ns

On R1 every check of ``signoff/tia_tile_rev1.toml`` but DRC passed (30 items, runs ``dev_rev1_b`` and
``dev_rev1_c``), and P12's sign-off run ended ``SIGNOFF PASS tia_channel``. R1's DRC run was stopped
before it ended, to keep memory free for the release build, so R1 has no DRC verdict. Every own check
passed on R1.

R2: release build
-----------------

P13, T11 and R2 are the partition, release 1.0's tile and the revision 1 tile of ``make signoff`` in a
clean clone of ae2a75b with an empty build folder: 8 threads for the flows, 5 for the partition's
sign-off run beside the tile's flow and 12 for the tile's. The partition took 22 minutes to GDS, the
1.0 tile 16 minutes with its setup ECO (no round, +0.143 ns), and the revision 1 ECO with its
synthesis, report and GDS 4 minutes. The layouts repeated the development build's exactly: T11's
final DEF equals T10's and R2's equals R1's (same MD5 sums), and the ECO's report is the same line for
line. T11 is not signed off, so its column gives T9's sign-off figures where marked. T9 and T11 come
from the same inputs and have the same setup ECO figures, but their layouts were not compared.

.. list-table::
   :header-rows: 1

   * - Figure
     - T11 (release 1.0, the ECO's start)
     - R2 (revision 1)
   * - Setup at slow, hold at fast (sign-off)
     - +0.143 ns, +0.111 ns (T9's sign-off run on the same layout)
     - +0.143 ns, +0.111 ns
   * - Shift mode, setup and hold
     - +18.14 ns, +0.113 ns (T9)
     - +18.14 ns, +0.113 ns
   * - Placed cells in the top, cell area
     - 14,072, 283,041 um2 (T9)
     - 14,090, 283,284 um2
   * - Core clock insertion and skew at slow (own script)
     - 4.295 ns, 0.676 ns (T10, the same layout as T11)
     - 4.296 ns, 0.677 ns
   * - Top scan chains, bits 16 to 19
     - 496, 496, 496, 496 flops
     - 497, 496, 496, 496 flops
   * - Power on the sustained workload, typical
     - 71.77 mW (T9)
     - 71.77 mW

The frozen check held R2 to T11's final database::

  PASS  frozen       9 of 9 items passed
        ports, pins, pin_order, outline, placement, clock_tree, layer/TopMetal1, layer/TopMetal2: 0 changes
        note: clock_tree: frozen.except allows 1 changes
        cells_added 18, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 65

The ECO's own count of rerouted nets is 46, the nets of the new cells. Sign-off counts 65, since the
router also moved the wires of 19 neighbouring nets.

Sign-off
~~~~~~~~

The partition's whole run ended ``SIGNOFF PASS tia_channel: 28 passed; not applicable: lock, frozen,
rebuilt, levels, faults, record`` in 22 minutes, with P11's figures (setup +0.439 ns at slow, hold
+0.053 ns at fast), its DRC with the kit's extra rules in 1,318 s. The revision 1 tile's whole run
ended ``SIGNOFF PASS tia_tile_rev1: 30 passed; not applicable: lock, rebuilt, faults, record`` in 2
hours 3 minutes at 12 threads, 7,359 s of it in DRC, and wrote its rows of ``runs/signoff.csv``. In
the clean clone the command found no locked limits beside the project (lock N/A), and ``signoff lock``
passed in the working checkout.

::

  PASS  equiv        6 of 6 items passed (the patched RTL's synthesis against the layout)
  PASS  rtl          6 of 6 items passed
  PASS  frozen       9 of 9 items passed
  PASS  slack        setup +0.143 ns at slow, hold +0.111 ns at fast; shift +18.14 ns, +0.113 ns
  PASS  electrical   worst slew 0.1916 ns (0.5952), capacitance 20.64 fF (64) at slow
  PASS  ir           0.09075 % (at most 1)
  PASS  coverage     lines 99.244 %, branches 98.976 %
  PASS  mutants      28 of 30 caught (1 other proved equivalent), control 19 of 20
  PASS  goals        cells_added 18 (at most 30), cells_moved 0, cells_removed 0, cells_resized 0 (at most 4)
  PASS  drc          3 of 3 items passed, 7359 s; 862 KLayout rules
  PASS  lvs          compared 210229 instances, 13723 nets and 406 ports

The tile's surviving mutants are ``u_interval_calc.period_valid`` never reset, as in release 1.0,
and ``u_record_queue`` slot 12's wrap compare stuck at 0, which is equivalent but was not proved in
this run (R1's draw proved it). The control draw's one survivor was not noted from R2's output. In
the CI runs of the same RTL and draw it is ``u_channel3.u_channel_csr.jitter_start`` never reset.

Own checks
~~~~~~~~~~

All 25 steps of ``make signoff`` passed. On R2: flat timing in both modes at slow and fast (no
violation), core insertion 4.296 ns and skew 0.677 ns at slow, the lane checks with a table equal to
T10's line for line, scan shift through all 20 chains with chain 16 at 497 flops, the four-state
simulation on the patched RTL, its synthesis and the scan netlist, the hand-off views against the
layout (within 4.1 ps) and an abstract equal to release 1.0's, byte for byte, and the four-phase
latency on the routed netlist (six phase sets, 7 and 8 cycles, the four pins equal in each).

Release runs
~~~~~~~~~~~~

On the same build, after the whole runs had written ``runs/signoff.csv``, the release runs of the
sign-off command (each with its own ``--out``) ended as follows. Both left out the kit's extra DRC rules,
as the command does for a release of over 10,000 cells, and compared the figures with the record.

::

  signoff run signoff/tia_channel.toml --release -j 3 --out build/signoff/release_tia_channel
  SIGNOFF PASS tia_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

  signoff run signoff/tia_tile_rev1.toml --release -j 12 --out build/signoff/release_tia_tile_rev1
  PASS  record       18 of 18 items passed
  SIGNOFF PASS tia_tile_rev1: 31 passed; not applicable: lock, rebuilt, faults


Not run
~~~~~~~

Release 1.0's tile (T11) was rebuilt as the ECO's start but not signed off again. The four-phase
latency runs on the RTL and with SDF were not repeated on revision 1 in R2 (R3 below ran them). The
hold and setup repair rounds of the ECO script did not run, since the change met both at its first
extraction. R1's DRC was stopped before it ended.

R3: rebuild on another machine
------------------------------

R3 rebuilt the three layouts from ae2a75b's build inputs (commit 458894f, whose flow files equal
ae2a75b's) in a fresh clone on another machine of the same kind, with 8 flow threads:
``make tia_channel-gds``, ``tia_channel-views``, ``tia_tile-eco`` and ``tia_tile-rev1``. The partition
took 43 minutes beside other work, the 1.0 tile 27 and the ECO 6. Each final DEF equals its R2 build's
(MD5 sums below), and the ECO's report is the same::

  e5ce191da7a9fe11660dbaedfcdf18ea  tia_channel/base/6_final.def   (P13)
  fbc843495c0f24964b1c74c9175c928a  tia_tile/eco/6_final.def       (T11)
  78b27bab48e12bd4776350d6910604ce  tia_tile/rev1/6_final.def      (R2)
  8_rev1_change.rpt  Cells added 18, resized 0, moved 0, removed 0; nets rerouted 46

On R3's layouts, with the benches extended after release 1.1 (``runs/m1_mutant_draws.rst``) at
commit 1f9a5d5, the sign-off command's gate-level check passed at each level::

  tia_channel    PASS  gatesim      18 of 18 items passed
  tia_tile       PASS  gatesim      20 of 20 items passed   (release 1.0 layout, T11's)
  tia_tile_rev1  PASS  gatesim      22 of 22 items passed

The four-phase latency ran on revision 1 with its own patched RTL and bench (``make
tia_tile-latency-rtl``, ``-netlist``, ``-sdf``). The slow corner's insertions were those of T9, C
3.563 ns and F 1.350 ns. Every run passed its six sets with the four pins equal and 7 and 8 cycles, and
the table that ``make tia_tile-latency-table`` wrote equals T9's in "Integration notes" (Pin-to-record
latency) cell for cell::

  latency rtl: PASS (6 sets, four pins identical in each, 7 and 8 cycles, 14 s)
  latency netlist: PASS (6 sets, four pins identical in each, 7 and 8 cycles, 35 s)
  latency sdf_slow: PASS (6 sets, four pins identical in each, 7 and 8 cycles, 641 s)
  latency sdf_fast: PASS (6 sets, four pins identical in each, 7 and 8 cycles, 631 s)

The sign-off command then ran whole on R3's layouts at 1f9a5d5, each with its own ``--out``, the
partition at 3 threads and the tile at 11 beside it. The partition ended ``SIGNOFF PASS tia_channel:
29 passed`` (record compared with ``runs/signoff.csv``), with P13's figures (setup +0.439 ns, hold
+0.053 ns), DRC in 2,886 s and the extended bench (mutants 29 of 30 and 19 of 20). The tile's run
was started before the partition's had ended, so its LVS found no passing run of the partition and
stopped with an error::

  ERROR lvs          11 of 12 items passed
        error inside/tia_channel: nothing shows that this macro is clean: give its SPICE as netlist,
        or give its gds and sign that off first

Every other check of that run that ended passed, as in R2: frozen 9 of 9, setup +0.143 ns and hold +0.111 ns,
equivalence, gate-level simulation 22 of 22, coverage, mutants 28 of 30 and 19 of 20. Its DRC, with
the kit's extra rules at 11 threads, had not ended after 2 h 35 min when this record was written, and
has no verdict here.

LVS and the level check run again after the partition's run, with their own ``--out``, passed::

  PASS  lvs          11 of 11 items passed, 454 s
        note: black boxes, not checked inside: tia_channel (passed in build/signoff/r3_tia_channel/report.json)
  PASS  levels       1 of 1 items passed

R3 is therefore not one whole run with the verdict SIGNOFF PASS at the tile. Release 1.1's verdict
rests on R2. R3 shows that the layouts rebuild exactly and that the extended benches pass every
check of the command on them.
