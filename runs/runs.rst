Runs
====

Each row is one run that decided something. Slack is at the slow corner, in ns. Placement figures use
ideal clocks and estimated wires. Area is the standard-cell area reported by the flow for that stage.
A dash means the stage did not produce that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - ``tia_channel``, ``TRANSITIONS`` = 2
     - detailed placement
     - +0.53
     - 0
     - −0.37 (before the tree)
     - 0 (trial global route)
     - −
     - 167,444 (synthesis)
     - P1 record (p1_first_placement.rst)
   * - P2
     - ``tia_channel``, ``TRANSITIONS`` = 3
     - detailed placement
     - −0.00
     - 0
     - −0.43 (before the tree)
     - −
     - −
     - 211,336 (synthesis)
     - P2 record (p2_transitions.rst)
   * - T1
     - ``tia_tile`` on P1's views
     - detailed placement
     - +0.134
     - 0
     - −
     - −
     - −
     - 186,294 (synthesis)
     - T1 record (t1_tile_placement.rst)
   * - P3
     - ``tia_channel``, scan, own clock tree
     - GDS, whole sign-off run
     - +0.228 (flow, nominal RC)
     - −
     - −0.008 (fast, sign-off)
     - 0
     - 0 (router), deck clean
     - 591,304 with SRAMs
     - P3 record (p3_partition_backend.rst)
   * - P4
     - ``tia_channel``, P3 with its fixes
     - GDS, whole sign-off run
     - −0.987 (sign-off)
     - −5.486
     - +0.018 (fast, sign-off)
     - 0
     - 0 (router), deck clean
     - 591,304 with SRAMs (54.6%)
     - P4 record (p4_partition_signoff.rst)
   * - T2
     - ``tia_tile`` on the partition's clock-tree views
     - GDS, whole sign-off run without the deck
     - −0.094 (sign-off)
     - −0.742
     - −0.002 (shift, fast)
     - 0
     - 0 (router)
     - 4,934,239 with partitions and SRAMs
     - T2 record (t2_tile_backend.rst)
   * - P5
     - ``tia_channel``, datapath left in place, chains end on reset flops
     - GDS, whole sign-off run
     - −0.594 (sign-off)
     - −4.984
     - +0.078 (fast, sign-off)
     - 0
     - 0 (router), deck clean
     - 303,696 cells, 288,800 SRAM (54.71%)
     - P5 record (p5_partition_rebuild.rst)
   * - T3
     - ``tia_tile`` on P5's views
     - GDS, whole sign-off run
     - +0.317 (sign-off); +0.50 (flow)
     - 0
     - +0.076 (fast, sign-off)
     - 0
     - 0 (router), deck clean
     - 245,858 top cells, 4,705,737 partitions and SRAMs
     - T3 record (t3_tile_on_p5.rst)
   * - P6a, P6b
     - ``tia_channel``, interval calculation stacked under the strips (a), or setup margin alone (b)
     - detailed routing (a, stalled), sign-off timing (b)
     - +0.194 (a, global route); −0.939 (b, sign-off)
     - −6.289 (b)
     - +0.08 (flow)
     - 0
     - 322 (a, router)
     - −
     - P6 record (p6_interval_placement.rst)
   * - P7
     - ``tia_channel``, interval calculation returned into rows around its other cells
     - GDS, whole sign-off run (open on one capacitance miss)
     - +0.250 (sign-off)
     - 0
     - +0.059 (fast, sign-off)
     - 0
     - 0 (router), deck clean
     - 304,496 cells, 288,800 SRAM (54.79%)
     - P7 record (p7_partition.rst)
   * - T4
     - ``tia_tile`` on P7's views, T3's clock and margin fixes
     - GDS (no sign-off run)
     - +0.36 (flow)
     - 0
     - +0.143 (fast, flow, after the tree); no violation in the final report
     - 0
     - 0 (router)
     - 4,961,791 with partitions and SRAMs (flow)
     - T4 record (t4_tile_on_p7.rst)
   * - P8
     - ``tia_channel``, 50% capacitance margin at global route; ``make signoff`` from a clean clone
     - GDS, whole sign-off run, SIGNOFF PASS
     - +0.230 (sign-off)
     - 0
     - +0.045 (fast, sign-off)
     - 0
     - 0 (router), deck clean
     - 306,639 cells, 288,800 SRAM (54.99%)
     - P8 record (p8_partition.rst)
   * - T5
     - ``tia_tile`` on P8's views, test_mode repair, 250 fF in the flow's mode
     - detailed routing, stopped as not converging
     - +0.01 (global route)
     - 0
     - 4 violations in the flow's view (global route)
     - 24 gcells by one track, after the repair's reroutes
     - 84 (router, fourth iteration)
     - −
     - T5 record (t5_tile_on_p8.rst)
   * - T6
     - ``tia_tile`` on P8's views, 160 um logic band, setup ECO on the routed database
     - GDS, whole sign-off run, SIGNOFF PASS
     - +0.033 (sign-off, after the ECO; −0.358 before it)
     - 0
     - +0.0997 (fast, sign-off)
     - 0
     - 0 (router, and after the ECO), deck clean
     - 286,200 cells, 192,533 SRAM
     - T6 record (t6_tile_band.rst); hand-off views (t6_handoff_views.rst); latency (t6_latency.rst)
   * - P9
     - ``tia_channel`` at the outline of RTL freeze, wire parasitics fitted to sign-off's extraction,
       antenna figures in the abstract; ``make signoff`` from a clean clone
     - GDS, whole sign-off run, SIGNOFF PASS
     - +0.401 (sign-off)
     - 0
     - +0.0595 (fast, sign-off)
     - 0
     - 0 (router), deck clean
     - 307,321 cells, 288,800 SRAM (52.26%)
     - P9 record (p9_partition.rst)
   * - P9a
     - ``tia_channel`` trial from P9's clock-tree database, capacitance margin after global route 43%
     - GDS, partial sign-off run (parasitics, electrical, slack)
     - +0.439 (sign-off)
     - 0
     - +0.053 (fast, sign-off)
     - 0
     - 0 (router)
     - 306,566 cells, 288,800 SRAM (52.19%)
     - P9 record (p9_partition.rst)
   * - T7a
     - ``tia_tile`` trial of T7's flow on P8's layout, views rewritten with antenna figures
     - GDS, partial sign-off run (parasitics, antenna, routing, slack, electrical, clocks)
     - +0.282 (sign-off's extraction in the ECO stage)
     - 0
     - −
     - 0
     - 0 (router)
     - −
     - T7 record (t7_tile.rst)
   * - T7
     - ``tia_tile`` on P9's views, fitted wire parasitics, diodes after the repair that follows global
       route, setup ECO; ``make signoff`` from a clean clone
     - GDS, whole sign-off run, SIGNOFF PASS
     - +0.0266 (sign-off, after the ECO; −0.005 before it)
     - 0
     - +0.1232 (fast, sign-off)
     - 0
     - 0 (router, and after the ECO), deck clean
     - 286,679 cells, 192,533 SRAM
     - T7 record (t7_tile.rst); correlation record (correlation.rst); antenna record (antenna_data.rst)
   * - P10
     - ``tia_channel`` with the capacitance margin after global route at 43%; ``make signoff`` from a
       clean clone of 22f0813
     - GDS, whole sign-off run, SIGNOFF PASS
     - +0.439 (sign-off)
     - 0
     - +0.053 (fast, sign-off)
     - 0
     - 0 (router), deck clean
     - 306,566 cells, 288,800 SRAM (52.19%)
     - P10 record (p10_partition.rst)
   * - T8
     - ``tia_tile`` on P10's views, T7's flow; ``make signoff`` from a clean clone of 22f0813
     - GDS, whole sign-off run, SIGNOFF FAIL (slack)
     - −0.084 (sign-off, after the ECO; −0.263 before it)
     - −0.113
     - +0.114 (fast, sign-off)
     - 0
     - 0 (router, and after the ECO), deck clean
     - 284,447 cells, 192,533 SRAM
     - T8 record (t8_tile.rst)
   * - T8a
     - ``tia_tile`` trial: the ECO in rounds on T8's routed layout
     - ECO, partial sign-off run (parasitics, slack, routing, antenna, electrical; LVS of the top)
     - +0.055 (sign-off)
     - 0
     - +0.114 (fast, sign-off)
     - 0
     - 0 (router)
     - −
     - T8 record (t8_tile.rst)
   * - T8b
     - ``tia_tile`` trial from T8's placement: SRAM hold delay at the SRAM pins ahead of the general
       hold repair, working checkout of f5b05e1
     - GDS, whole sign-off run, SIGNOFF PASS
     - +0.143 (sign-off; no ECO round needed)
     - 0
     - +0.111 (fast, sign-off)
     - 0
     - 0 (router), deck clean
     - 283,041 cells, 192,533 SRAM
     - T8 record (t8_tile.rst)
   * - P11
     - ``tia_channel``, release build; ``make signoff`` from a clean clone of 28372be (layout identical
       to P10)
     - GDS, whole sign-off run, SIGNOFF PASS; release run SIGNOFF PASS
     - +0.439 (sign-off)
     - 0
     - +0.053 (fast, sign-off)
     - 0
     - 0 (router), deck clean
     - 306,566 cells, 288,800 SRAM (52.19%)
     - release build record (t9_release_build.rst)
   * - T9
     - ``tia_tile`` on P11's views, release build; ``make signoff`` from a clean clone of 28372be
       (layout identical to T8b)
     - GDS, whole sign-off run, SIGNOFF PASS; release run SIGNOFF PASS
     - +0.143 (sign-off; no ECO round needed)
     - 0
     - +0.111 (fast, sign-off)
     - 0
     - 0 (router), deck clean
     - 283,041 cells, 192,533 SRAM
     - release build record (t9_release_build.rst), lane excerpt (t9_lanes.rst)
   * - P12
     - ``tia_channel``, development build of the revision 1 ECO (commit 25c308d and its successors)
     - GDS, whole sign-off run, SIGNOFF PASS
     - +0.439 (sign-off)
     - 0
     - +0.053 (fast, sign-off)
     - 0
     - 0 (router)
     - 306,566 cells, 288,800 SRAM (52.19%)
     - ECO record (r2_revision1_release.rst)
   * - T10
     - ``tia_tile`` release 1.0 on P12's views, development build
     - GDS, setup ECO (no round needed); not signed off
     - +0.143 (sign-off extraction)
     - 0
     - +0.113 (flow extraction)
     - 0
     - 0 (router)
     - 283,041 cells, 192,533 SRAM
     - ECO record (r2_revision1_release.rst)
   * - R1
     - ``tia_tile`` revision 1, ECO on T10; first attempt failed equivalence (inverted sync samples)
     - GDS, sign-off run without DRC (DRC stopped), 30 checks passed
     - +0.143 (sign-off)
     - 0
     - +0.111 (fast, sign-off)
     - 0
     - 0 (router); DRC not run to its end
     - 283,284 cells, 192,533 SRAM; 18 cells added
     - ECO record (r2_revision1_release.rst)
   * - P13
     - ``tia_channel``, release build of revision 1; ``make signoff`` from a clean clone of ae2a75b
     - GDS, whole sign-off run, SIGNOFF PASS; release run SIGNOFF PASS
     - +0.439 (sign-off)
     - 0
     - +0.053 (fast, sign-off)
     - 0
     - 0 (router), deck clean
     - 306,566 cells, 288,800 SRAM (52.19%)
     - ECO record (r2_revision1_release.rst)
   * - T11
     - ``tia_tile`` release 1.0 on P13's views, release build of revision 1 (layout identical to T10)
     - GDS, setup ECO (no round needed); the ECO's start, not signed off
     - +0.143 (sign-off extraction)
     - 0
     - +0.113 (flow extraction)
     - 0
     - 0 (router)
     - 283,041 cells (T9), 192,533 SRAM
     - ECO record (r2_revision1_release.rst)
   * - R2
     - ``tia_tile`` revision 1, ECO on T11 (layout identical to R1)
     - GDS, whole sign-off run, SIGNOFF PASS; release run SIGNOFF PASS
     - +0.143 (sign-off)
     - 0
     - +0.111 (fast, sign-off)
     - 0
     - 0 (router), deck clean
     - 283,284 cells, 192,533 SRAM; 18 cells added
     - ECO record (r2_revision1_release.rst)
   * - R3
     - P13, T11 and R2 rebuilt on another machine (final DEFs equal by MD5), extended benches
     - GDS of all three; sign-off run of each level, partition SIGNOFF PASS, tile every check passed
       but a first LVS started before the partition's run ended (passed when run again)
     - +0.143 (sign-off)
     - 0
     - +0.111 (fast, sign-off)
     - 0
     - 0 (router), sign-off DRC not ended
     - 283,284 cells, 192,533 SRAM; 18 cells added
     - ECO record (r2_revision1_release.rst)
   * - P14
     - ``tia_channel`` revision 2, 21 spare groups, outline 897.12 by 1,338.12 um
     - GDS; sign-off trial of equivalence, RTL, gate-level bench, structure, constraints, electrical
       and LVS, all passed; utilization 52.25% missed its check
     - +0.202 (global route)
     - 0
     - +0.128 (global route)
     - 0
     - 0 (router)
     - 313,940 cells, 288,800 SRAM
     - Revision 2 partition record (p14_p15_revision2_partition.rst)
   * - P15
     - P14 with the core tree's balance target taken from functional sinks only
     - GDS and views; own checks passed (utilization 52.00%); whole sign-off run 29 passed, record
       failed against release 1.1's figures (not recorded)
     - +0.246 (sign-off)
     - 0
     - +0.058 (fast, sign-off)
     - 0
     - 0 (router)
     - 311,044 cells, 288,800 SRAM
     - Revision 2 partition record (p14_p15_revision2_partition.rst)
   * - T12
     - ``tia_tile`` revision 2, 30 spare groups, on P14's views
     - detailed route (stopped there)
     - +0.033 (global route)
     - 0
     - +0.150 (global route)
     - 0
     - 0 (router)
     - not read
     - Revision 2 tile record (t12_t13_revision2_tile.rst)
   * - T13
     - ``tia_tile`` revision 2, 31 spare groups, on P15's views
     - GDS after the setup ECO stage (no round needed); sign-off trial passed but LVS (no passing
       partition run on hand); own checks passed but the abstract's pin order (four scan pins)
     - +0.218 (sign-off extraction)
     - 0
     - +0.128 (sign-off extraction)
     - 0
     - 0 (router)
     - not read
     - Revision 2 tile record (t12_t13_revision2_tile.rst)
   * - P16
     - ``tia_channel`` of release 2.0 (``make signoff`` of 1e87a3a in a clean clone), P15 byte for byte
     - GDS and views; SIGNOFF PASS (28 passed), release run SIGNOFF PASS (29 passed); own checks
       passed
     - +0.246 (sign-off)
     - 0
     - +0.058 (fast, sign-off)
     - 0
     - 0 (sign-off DRC)
     - 311,044 cells, 288,800 SRAM
     - Release 2.0 record (t14_release_2_0.rst)
   * - T14
     - ``tia_tile`` of release 2.0 on P16's views, with release 1.1's pin order
     - GDS after the setup ECO stage (no round needed); SIGNOFF PASS (29 passed), release run SIGNOFF
       PASS (30 passed); own checks passed
     - +0.475 (sign-off)
     - 0
     - +0.102 (fast, sign-off)
     - 0
     - 0 (sign-off DRC)
     - 298,467 cells
     - Release 2.0 record (t14_release_2_0.rst)
   * - P17
     - ``tia_channel`` with the marker and histogram repair (``make signoff`` of 7dfa51f in a clean
       clone)
     - GDS and views; SIGNOFF FAIL (27 passed, setup missed); utilization 53.24% missed, other own
       checks passed
     - −0.314 (sign-off), 7 endpoints
     - −0.767 (sign-off)
     - +0.003 (fast, sign-off)
     - 0
     - 0 (sign-off DRC)
     - 325,414 cells, 288,800 SRAM
     - Repair build record (p17_t15_repair_build.rst)
   * - T15
     - ``tia_tile`` on P17's views, top tap on the trunk root
     - GDS after the setup ECO stage (no round needed); sign-off stopped; flat timing missed by the
       partition's path, other own checks passed (tile skew 0.692 ns with common-path pessimism
       removed)
     - +0.389 (flow extraction)
     - 0
     - +0.126 (fast, flow extraction)
     - 0
     - not run
     - not read
     - Repair build record (p17_t15_repair_build.rst)
   * - P18
     - ``tia_channel`` with the edge FIFO's increment from its registers (``make signoff`` of b76f600
       in a clean clone)
     - GDS and views; SIGNOFF FAIL (26 passed, setup and clock slew missed); utilization 52.87%
       missed, other own checks passed
     - −0.119 (sign-off), 1 endpoint
     - −0.119 (sign-off)
     - +0.059 (fast, sign-off)
     - 0
     - 0 (sign-off DRC)
     - 321,120 cells, 288,800 SRAM
     - Repair build record (p17_t15_repair_build.rst)
   * - T16
     - ``tia_tile`` on P18's views
     - GDS after the setup ECO stage (no round needed); flat timing missed by the partition's path,
       other own checks passed (tile skew 0.679 ns with common-path pessimism removed)
     - +0.336 (flow extraction; the ECO stage read the same on sign-off's)
     - 0
     - +0.104 (fast, flow extraction)
     - 0
     - not read
     - not read
     - Repair build record (p17_t15_repair_build.rst)
   * - P19a
     - ``tia_channel`` trial on P18's floorplan: configuration registers returned south, subtree
       balancing (scratch build, 4 to 6 threads)
     - detailed routing; not signed off
     - −0.251 (flow extraction at sign-off's scale), +0.145 estimated after global routing
     - not read
     - +0.052 (fast, flow extraction)
     - 0
     - 0 (router)
     - 314,858 cells, 288,800 SRAM; 52.33%
     - Closure record (p19_t17_closure_build.rst)
   * - P19
     - ``tia_channel`` with subtree balancing and the setup ECO at the end of detailed routing
       (``make signoff`` of 812ee99 in a clean clone)
     - GDS and views; SIGNOFF FAIL on the pending rows of P18's fixed misses only (26 passed), then
       the repeated run on the same build (below); utilization 52.28% missed, other own checks passed
     - +0.047 (sign-off), after three ECO rounds from −0.069
     - 0
     - +0.047 (fast, sign-off)
     - 0
     - 0 (sign-off DRC)
     - 314,240 cells, 288,800 SRAM
     - Closure record (p19_t17_closure_build.rst)
   * - T17
     - ``tia_tile`` on P19's views
     - GDS after the setup ECO stage (no round needed); SIGNOFF FAIL on levels only (28 passed), which
       read the partition's first verdict; every own check passed (tile skew 0.675 ns with common-path
       pessimism removed, flat timing without a violation)
     - +0.257 (flow extraction; the ECO stage read +0.231 on sign-off's)
     - 0
     - +0.125 (fast, flow extraction)
     - 0
     - 0 (sign-off DRC)
     - 300,720 cells (sign-off)
     - Closure record (p19_t17_closure_build.rst)
   * - P19b
     - ``tia_channel`` trial with the largest 2:3 outline within the goal (898.08 by 1,341.90 um),
       scripts of f714984 (scratch build, 4 threads)
     - GDS; not signed off; core skew 0.508 ns missed
     - −0.082 (flow extraction at sign-off's scale), after one ECO round from −0.114
     - not read
     - +0.053 (fast, flow extraction)
     - 0
     - 0 (router)
     - 312,278 cells, 288,800 SRAM; 51.90%
     - Closure record (p19_t17_closure_build.rst)
   * - P19c
     - ``tia_channel`` trial: P19b's outline, balancing band 0.15 ns, interval calculation returned beside
       its southern neighbours (scratch build, 6 threads)
     - global routing; stopped
     - −1.468 after the tree's repair, about −2.8 during global routing's repair
     - −29.8 (after the tree)
     - +0.075 (fast, after the tree)
     - not read
     - −
     - not read
     - Closure record (p19_t17_closure_build.rst)
   * - P19r
     - ``tia_channel``, ``make signoff`` of 761081e (P19's design) in a clean clone on another machine
     - GDS and views; SIGNOFF PASS (28 passed); utilization 52.28% missed; the same ECO rounds and
       figures as P19
     - +0.047 (sign-off), after three ECO rounds from −0.069
     - 0
     - +0.047 (fast, sign-off)
     - 0
     - 0 (sign-off DRC)
     - 314,240 cells, 288,800 SRAM
     - Outline build record (p20_t18_outline_build.rst)
   * - T17r
     - ``tia_tile`` on P19r's views, the same build
     - GDS after the setup ECO stage (no round needed); SIGNOFF PASS (29 passed, levels on P19r's
       verdict); own checks passed
     - +0.257 (sign-off)
     - 0
     - +0.125 (fast, sign-off)
     - 0
     - 0 (sign-off DRC)
     - 300,720 cells (sign-off)
     - Outline build record (p20_t18_outline_build.rst)
   * - P20a
     - ``tia_channel`` trial: P19b's outline, balancing band 0.15 ns, setup margin 0.3 ns, then the
       return of repair buffers below the strips (scratch build, 5 and 6 threads)
     - GDS; not signed off; own area, clock and lane checks passed
     - −0.163 estimated after global routing before the buffer return; after it +0.303 estimated and
       +0.463 routed (flow extraction at sign-off's scale), no ECO round
     - 0
     - +0.043 (fast, flow extraction)
     - 0
     - 0 (router)
     - 313,755 cells, 288,800 SRAM; 52.03%
     - Outline build record (p20_t18_outline_build.rst)
   * - P20
     - ``tia_channel`` on the larger outline with the buffer return (``make signoff`` of c904407 in a
       clean clone); routed DEF equal to P20a's
     - GDS and views; SIGNOFF PASS (28 passed); every own check passed (utilization 52.03%, skew
       0.479 ns)
     - +0.451 (sign-off), no ECO round
     - 0
     - +0.043 (fast, sign-off)
     - 0
     - 0 (sign-off DRC)
     - 313,755 cells, 288,800 SRAM
     - Outline build record (p20_t18_outline_build.rst)
   * - T18
     - ``tia_tile`` on P20's views (3,672.96 by 1,704.78 um)
     - GDS after the setup ECO stage (no round needed); SIGNOFF PASS (29 passed); every own check
       passed (tile skew 0.724 ns, flat timing without a violation)
     - +0.185 (sign-off)
     - 0
     - +0.123 (fast, sign-off)
     - 0
     - 0 (sign-off DRC)
     - 298,846 cells (sign-off)
     - Outline build record (p20_t18_outline_build.rst)
   * - P21t
     - ``tia_channel`` trials of the banked record queue on smaller cores (1,818 by 346 and 1,821 by 347
       sites and rows) and on P20's core with the configuration flops returned south (fresh clones of
       0ad4bf4, cfc2740, fdf6b48, c9655d5, dfedbfb)
     - placement or global routing; stopped
     - −3.4 after global routing with the configuration flops in the histogram channel
     - not read
     - not read
     - 9 to 111 (GRT-0116), or stopped in the repair's incremental route (GRT-0183, GRT-0232)
     - −
     - 593,964 at 52.04% (design area at global routing, 1,818 by 346)
     - P21 record (p21_restart_pairs_layout.rst)
   * - P21
     - ``tia_channel``, ``make signoff`` of 1c07caf (P20's core and flow, banked record queue)
     - GDS and views; SIGNOFF FAIL (27 passed, slack failed); utilization 51.54% missed
     - −0.176 (sign-off), after three ECO rounds
     - −0.528
     - +0.059 (fast, flow extraction)
     - 0
     - 0 (sign-off DRC)
     - 308,167 cells, 288,800 SRAM
     - P21 record (p21_restart_pairs_layout.rst)
   * - T19
     - ``tia_tile`` on P21's views
     - GDS after the setup ECO stage; own checks but flat timing passed; sign-off not finished
     - +0.196 (top, flow extraction)
     - not read
     - +0.086 (fast, flow extraction)
     - 0
     - not read
     - not read
     - P21 record (p21_restart_pairs_layout.rst)
   * - P22t
     - ``tia_channel`` trials on P21's databases: route ECO with local legalization (t1), setup rounds
       after global routing (t2); 1,821 by 347 core at global routing with and without padding of the
       interval calculation (t3)
     - t1 ECO round 2, stopped; t2 detailed routing; t3 global routing, stopped
     - t1 −0.031 after round 1; t2 +0.081 routed (+0.228 global routing); t3 +0.030 after the tree
     - not read
     - t2 +0.011 (flow extraction, both corners)
     - t3 54 (GRT-0116 allowed)
     - t2 0 (router)
     - −
     - P22 record (p22_t20_setup_rounds.rst)
   * - P22a
     - ``tia_channel``, ``make signoff`` of 02c3cb8 (setup rounds after global routing)
     - GDS and views; SIGNOFF FAIL (27 passed, slack failed on the stale pending row alone);
       utilization 51.54% missed
     - +0.081 (sign-off), no ECO round
     - 0
     - +0.053 (fast, sign-off)
     - 0
     - 0 (sign-off DRC)
     - 308,180 cells, 288,800 SRAM
     - P22 record (p22_t20_setup_rounds.rst)
   * - T20a
     - ``tia_tile`` on P22a's views
     - GDS after the setup ECO stage; own checks passed; sign-off stopped before its end
     - +0.256 (top, flow extraction)
     - not read
     - +0.119 (fast, flow extraction)
     - 0
     - not read
     - not read
     - P22 record (p22_t20_setup_rounds.rst)
   * - P22
     - ``tia_channel``, ``make signoff`` of 1e04243; routed DEF equal to P22a's
     - GDS and views; SIGNOFF PASS (28 passed); utilization 51.54% missed, every other own check passed
     - +0.081 (sign-off), no ECO round
     - 0
     - +0.053 (fast, sign-off)
     - 0
     - 0 (sign-off DRC)
     - 308,180 cells, 288,800 SRAM
     - P22 record (p22_t20_setup_rounds.rst)
   * - T20
     - ``tia_tile`` on P22's views; routed DEF equal to T20a's
     - GDS after the setup ECO stage (no round needed); SIGNOFF PASS (29 passed); every own check passed
       (tile skew 0.727 ns, flat timing without a violation)
     - +0.256 (sign-off)
     - 0
     - +0.119 (fast, sign-off)
     - 0
     - 0 (sign-off DRC)
     - 294,076 cells (sign-off)
     - P22 record (p22_t20_setup_rounds.rst)
