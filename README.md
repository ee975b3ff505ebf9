# Cascara-TIA tile

Cascara-TIA is the time interval analyzer tile of a tester timing measurement ASIC, in IHP SG13G2. It
takes 32-sample words from four pin samplers on their own forwarded 133 MHz clocks, moves them into the
core clock domain at a fixed latency, finds up to three transitions a word, interpolates each to a
quarter sample (58.7 ps), stamps it against a 48-bit time base, and sends the edge records on a 128-bit
valid/ready stream. Period, jitter and skew histograms are read and cleared through a register port.
The tile is one pin-channel partition (`tia_channel`), hardened once and placed four times, and the
tile top (`tia_tile`), with 14 SRAMs in all.

<img src="runs/pictures/tia_tile_routed.png" alt="Routed tile" width="640">

The picture shows the routed tile of run T20, the design on `main`: four partitions in a row under the
north strip, which holds the top's logic, its two skew SRAMs and the core clock trunk.
`runs/pictures/` also has the routed partition (P22), with its three SRAM strips against the north edge
and the lane group on the south edge. Release 2.0's pictures are those of commit 1e87a3a.

The latest release is 2.0, commit 1e87a3a, signed off at both levels. Release 2.0 is revision 2, a new
set of base layers for both levels with the function of revision 1: the revision 1 change is folded
into `rtl/`, each level carries spare cell groups and spare flops for later metal-only fixes (21
groups in the partition, 31 in the top), and `ID.REVISION` reads 0x02 from tie cells that a metal
change can swap. The outlines grow for the spare cells (partition 897.12 by 1,338.12 um, tile
3,669.12 by 1,701.00 um) and every pin keeps its edge and order.

**The design on `main` gives SIGNOFF PASS at both levels but is not signed off, because the
partition's utilization misses its target, and it is not a release.** After release 2.0 the RTL was
repaired where a receiver got wrong 48-bit edge times or the register port hung: start and restart full
markers go out after the records of earlier words and before those of their own word, the marker owed
after a drop or when `STREAM_EN` returns carries the time of the pin's latest dispatched item, and a
histogram register operation takes a hit's slot. Core and lane skew are judged with early and late
derates and common-path pessimism removed. Every waiting start marker is now an item of a banked record
queue, so a restart while an earlier marker waits drops no record, and a histogram operation waits for a
held hit three cycles at most ("Interface", Edge records and full markers and Histogram access). The
benches reproduce both faults and pass on the repaired RTL.

`make signoff` of commit 1e04243 (P22 and T20, `runs/p22_t20_setup_rounds.rst`) rebuilt both levels in
a clean clone with an empty build folder and an empty home folder. It gave SIGNOFF PASS `tia_channel`
(28 checks passed) and SIGNOFF PASS `tia_tile` (29 passed), and 23 of its 24 steps passed. The failed
step is the partition's utilization, 51.54% against 52% within 0.2 points: the banked record queue made
the cells smaller, and every smaller core tried for 52% overflowed global routing
(`runs/p21_restart_pairs_layout.rst`, `runs/p22_t20_setup_rounds.rst`). `signoff/pending` lists it.
Later commits change only documents and records.

## Releases

| Release | Commit | What changed | Runs | Verdicts |
|---|---|---|---|---|
| 1.0 | 28372be | First release | P11, T9 (`runs/t9_release_build.rst`) | `make signoff`: SIGNOFF PASS `tia_channel` (29 passed), SIGNOFF PASS `tia_tile` (30 passed); release runs SIGNOFF PASS at both levels (30 and 31 passed) |
| 1.1 | ae2a75b | Revision 1: `TB_STATUS.RESTARTED` and `ID.REVISION`, by an ECO on the routed 1.0 tile (`eco/rev1/`, `flow/tia_tile/eco_rev1.tcl`) | P13, T11, R2 (`runs/r2_revision1_release.rst`) | `make signoff` (25 of 25 steps): SIGNOFF PASS `tia_channel` (28 passed), SIGNOFF PASS `tia_tile_rev1` (30 passed); release runs SIGNOFF PASS at both levels (29 and 31 passed) |
| 2.0 | 1e87a3a | Revision 2: new base layers with spare groups, spare flops and revision ties in both levels, revision 1 folded into the RTL, new outlines with every pin's edge and order kept | P16, T14 (`runs/t14_release_2_0.rst`) | `make signoff` (24 of 24 steps): SIGNOFF PASS `tia_channel` (28 passed), SIGNOFF PASS `tia_tile` (29 passed); release runs SIGNOFF PASS at both levels (29 and 30 passed) |

After release 1.1 the benches were extended, and the three layouts of 1.1 were rebuilt on another
machine (R3, `runs/r2_revision1_release.rst`). No tag marks a release in the repository.

Release 2.0's `make signoff` ran in a fresh clone of 1e87a3a with an empty build folder and an empty
home folder. It rebuilt both levels, signed off `tia_channel` and `tia_tile` with `--record` (which
wrote `runs/signoff.csv`) and passed every own check. On the same build the release runs of the
sign-off command ended as follows. They leave out the kit's extra DRC rules above 10,000 cells, which
the whole runs ran and passed.

| Level | Command | Verdict |
|---|---|---|
| `tia_channel` | `signoff run signoff/tia_channel.toml --release -j 5 --out build/signoff/release_tia_channel` | SIGNOFF PASS, 29 checks passed |
| `tia_tile` | `signoff run signoff/tia_tile.toml --release -j 14 --out build/signoff/release_tia_tile` | SIGNOFF PASS, 30 checks passed |

At release 2.0 `signoff/pending` was empty. The hand-off views come from `make` on the same build
(`build/handoff/`), and "Integration notes" gives their figures.

## Targets and results

Figures of P22 and T20 (`make signoff` of commit 1e04243), unless another run is named.

| Target | Limit (specification) | Result | Verdict | Run |
|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | met | P22 |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (levels on P22's verdict, slack on the partition's views, DRC, LVS, IR, bench 20 of 20, coverage, mutants among them) | met | T20 |
| Partition setup, slow corner, both modes | 0 ns | +0.081 ns; the setup ECO at the end of detailed routing read +0.081 ns and needed no round | met | P22 |
| Partition hold, fast corner, both modes | 0 ns | +0.053 ns | met | P22 |
| Partition slew, capacitance, fanout | Liberty | sign-off's electrical check passed | met | P22 |
| Partition clock slew | 150 ps | sign-off's clock check passed | met | P22 |
| Tile setup and hold, top only | 0 ns | +0.256 ns at slow, +0.119 ns hold at fast (sign-off); the tile's ECO stage needed no round | met | T20 |
| DRC and LVS, partition | clean, no waiver | clean, the kit's extra rules included (1,355 s) | met | P22 |
| DRC and LVS, tile | clean, no waiver | clean, the kit's extra rules included (6,255 s) | met | T20 |
| Antennas, partition and tile | kit's rule | sign-off's check passed | met | P22, T20 |
| Static IR drop, partition | 2.0% of the 3% | 0.122% | met | P22 |
| Static IR drop, tile | 1.0% of the 3% | 0.116% | met | T20 |
| Partition die area | 1,169,700 to 1,205,400 um2 | 1,205,134 um2 (898.08 by 1,341.90 um) | met | P22 |
| Tile die area | at most 6,305,800 um2 | 6,261,589 um2 (3,672.96 by 1,704.78 um) | met | T20 |
| Partition outline | about 2:3 | core aspect 1.5027 (own script) | met | P22 |
| Partition utilization | 52% (own check: within 0.2 points) | 51.54% after routing (own script; cells 308,180 um2, SRAMs 288,800 um2) | missed | P22 |
| Channels between partitions | at most 30 um | 20.16 um (own script) | met | T20 |
| Forwarded-clock skew at the capture flops, all four instances | 0.2 ns | 0.040 ns slow (own script, common-path pessimism removed) | met | T20 |
| Forwarded-clock insertion, all four instances | 2.7 ns | 1.356 ns slow (own script) | met | T20 |
| Lane data spread, all four instances | 0.4 ns | 0.066 ns slow (own script) | met | T20 |
| Core insertion, tile pin to any flop or SRAM | 5.1 ns | 4.568 ns slow, 1.935 ns fast (own script) | met | T20 |
| Core skew across the tile | 0.8 ns | 0.727 ns slow, late less early with common-path pessimism removed (own script) | met | T20 |
| Core skew inside a partition | 0.5 ns | 0.465 ns slow in each placed copy (own script, same measure) | met | T20 |
| Flat timing across the hierarchy, both modes | 0 ns | no violation at slow or fast (own script) | met | T20 |
| Scan shift through every chain | pass | 4 partition chains, 20 tile chains (own script) | met | P22, T20 |
| Four-state simulation after reset | no unknown control output | RTL, netlist and scan netlist at both levels (own script) | met | P22, T20 |
| Hand-off views against the layout, abstract pins against release 1.1 | own tolerance, same edge and order | `make handoff-compare` (within 4.8 ps) and `make handoff-pins` passed | met | T20 |
| Pin-to-record latency | at most 10 cycles | 8 cycles (bench); 7 and 8 cycles in the four-phase run on the routed netlist and with SDF at slow and fast (run on T20's build after `make signoff`) | met | bench, T20 |
| Latency spread across pins | 0 cycles | 0 in every phase set (bench, routed netlist, SDF) | met | bench, T20 |
| Edges per pin per cycle | at least 1.0 | 1.0 | met | bench |
| Burst edges lost | 0 | 0 | met | bench |
| Bench coverage, lines and branches | 90% | 99.6% and 99.5% partition, 99.5% and 99.4% tile | met | P22, T20 |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30 and 19 of 20 partition; 29 of 30 (one more proved equal) and 18 of 20 tile | met | P22, T20 |
| Power on the sustained workload, typical corner | informative | 15.20 mW a partition, 77.93 mW the tile (14.55 and 75.95 mW in P20 and T18; typical Liberty only) | informative, estimate | P22, T20 |

## Revision 2

Revision 2 was developed in runs P14, P15 (`runs/p14_p15_revision2_partition.rst`), T12 and T13
(`runs/t12_t13_revision2_tile.rst`). P16, the partition of release 2.0, equals P15 byte for byte.
T14 differs from T13 in the tile's pin script, which keeps release 1.1's pin order. Against release
1.1 the spare cells cost the partition 4,059 um2 (its die grew by 13,169 um2 to hold them at 52%), the
partition's sign-off setup slack fell from +0.439 to +0.246 ns and its power rose from 13.64 to 14.11
mW, while the tile's setup slack rose from +0.143 to +0.475 ns. "Integration notes" (Revision 2) gives
the spare groups' places for a later metal-only change.

## RTL freeze

The RTL was frozen at commit 2795c55 for releases 1.0 and 1.1, whose revision 1 changed a copy of it
by a patch. Revision 2 changes `rtl/` for three reasons: the signed-off revision 1 change is folded in
(commit e577a7a, whose `rtl/` equals release 1.1's patched copy file for file), the spare groups and
spare flop pairs are added, and `ID.REVISION` comes from tie cells. "Cascara-TIA tile" (Base-layer
revision 2) derives the spare groups and the new outline. After release 2.0, `rtl/` changes again for
the repair of the full markers and of histogram register access (commit 1741526, and b76f600 for the
edge FIFO's timing), on the specification's changed sections ("Interface", Edge records and full
markers, Edge stream, Histogram access), which the design review's RV3 rows cover. It changes once
more where a restart while an earlier start marker waited dropped records and a histogram register
operation could wait without bound: start markers wait as items of a banked record queue, and an
operation waits for a held hit three cycles at most (commits 0ad4bf4 and cfc2740, "Interface", Edge
records and full markers and Histogram access, the design review's RV4 rows).

## Rebuilding releases

Each release rebuilds from its own commit in a clean clone with an empty build folder:

    git clone REPOSITORY tia && cd tia && git checkout 28372be && make signoff    # release 1.0
    git clone REPOSITORY tia && cd tia && git checkout ae2a75b && make signoff    # release 1.1
    git clone REPOSITORY tia && cd tia && git checkout 1e87a3a && make signoff    # release 2.0

Release 1.1's `make signoff` builds release 1.0's tile first, since its revision 1 ECO starts from
that routed database. Commits from 2.0 on build neither 1.0 nor 1.1. The revision 1 ECO's RTL and
bench patches, its ECO script, flow targets, design file and sign-off configuration are kept in
`eco/rev1/`, outside the build and CI. They run where they sit at their own paths, at commit e5f288a
(release 1.1, ae2a75b, ran the same script and RTL patch with an earlier bench patch).

## Known weaknesses

On `main`, from P22 and T20 unless another run is named:

- The partition's utilization is 51.54%, outside 52% within 0.2 points (`signoff/pending`), so the
  design is not signed off by the project's rule although the sign-off command passes at both levels.
  Cores of 52% overflowed global routing under the edge FIFO strip's south-east corner, in gcells
  crowded with the interval calculation's own nets.
- No release run (`--release`) was made on the repaired design, and no tag or release row names it.
- The partition's setup slack rests on the setup rounds after global routing (+0.228 ns at the
  estimate, +0.081 ns routed). The route ECO, which resizes only, lost each round's repair when it
  routed the changed nets again in P21, also with the resized cells legalized in place (trial P22t1).
- The jitter offset's subtraction is a ripple chain of weak NAND cells fed by a configuration flop
  about 400 um away in the histogram channel, and it stays the partition's most critical path.
- The die is 266 um2 below the goal's maximum, so a later growth of the partition's cells cannot be
  met by a larger outline.
- A restart on a pin that had a record in the cycle before its word costs that pin one cycle of
  latency until it has a cycle without a record.
- An update of two on a bin at 0xFFFF_FFFE cannot be reached from the ports, so its saturation has no
  test.
- The tile's core skew has 0.073 ns to spare (0.727 ns) and the partition's 0.035 ns (0.465 ns). The
  tree stage's estimates do not judge skew (T16 read 0.581 ns on placement estimates and 1.125 ns on a
  global route estimate of the same tree).
- The partition's sign-off hold slack is +0.053 ns (P20 +0.043 ns).
- The return of repair buffers below the strips covers buffer trees whose driver and every load lie
  below them. A buffer with loads on both sides of the strips stays where placement put it.
- The four-phase latency run of `make signoff` uses the routed netlist without SDF. The SDF runs at
  slow and fast are a separate target (`make tia_tile-latency-sdf`), run on T20's build afterwards.
- Mutant survivors: partition 108 (control, `u_edge_fifo.stream_enable_previous` never reset); tile 9
  (`u_interval_calc.period_valid` never reset), 98 (control, `u_channel_csr.queue_drop_step` stuck at
  1) and 104 (control, `u_channel_csr.jitter_start` never reset). They wait for better tests.

These stand as at release 2.0:

- The spare flops are not dont_touch while the tree builder connects them and while global routing's
  repairs run (in the top also through placement), because the tools refuse to buffer a net that a
  dont_touch pin loads. A sizing in those windows is found by the floorplan checks, not prevented. In
  the top each spare flop's chain output drives a `sg13g2_buf_2` that the plan's area did not count
  (33 cells).
- The four south strip groups bring ten signal nets and four clock lines 1.3 mm across the
  partitions, with repeaters in the south strip that serve only the spares (32 cells, up to 332 um
  from a group, left out of the distance check).
- Spare flops are among the tile's latest core clock sinks (`g_spare[27]` at 4.568 ns late in T20).
- Mutant survivors of earlier builds: partition 108 (control, a never-reset flop) in P18, P19 and P20;
  tile 10 and 104 (never-reset flops), 98 (control, a clock-gate enable stuck at 1, equal in function)
  and, in T16's, T17's and T18's sign-off runs, 31 (record queue slot 12's wrap compare stuck at 0,
  equal in function because a wrapped position is at most 2, an analysis by reading). Release 2.0's survivors are named in `runs/t14_release_2_0.rst`, those of the extra draws
  in `runs/m1_mutant_draws.rst` (M3). `lap_known` held by `word_active` stuck at 1 differs from the
  design only if `read_release` falls without a core reset, which the specification excludes (an
  analysis by reading, no test).
- One review finding of revision 1 has no test of its own (DR-16, a statement of the specification).
  RV2-5 (antenna repair of a metal-only change) is covered only when such a change is made.
- The sign-off command's DRC did not check density (its note), and its release runs leave out the
  kit's extra rules above 10,000 cells. In a clean clone it finds no locked limits (lock N/A).
- The own checks time the slow and fast corners only. P19 and T17 rebuilt on another machine gave the
  same figures, and P20's routed DEF equals that of its trial at other thread counts, and P22's and T20's equal P22a's
  and T20a's; the spread of the
  figures across machines beyond these is not known.

## Using the repository

You need the installed tools below on `PATH`, the IHP SG13G2 kit in `$PDK_ROOT` and
OpenROAD-flow-scripts in `$FLOW_HOME`:

- `signoff`, the project's sign-off command,
- Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.

| Command | What it does |
|---|---|
| `make test` | What CI runs: lock, both benches with coverage and mutants, partition flow through placement, floorplan check, early sign-off at both levels |
| `make signoff` | Every level from RTL to GDS, the tile's setup ECO included, the sign-off command on both levels, the own checks and the hand-off views with their comparisons (hours) |
| `make tia_channel-gds`, `make tia_tile-gds` | Each level to GDS; the partition's setup ECO runs at the end of its detailed routing (`flow/tia_channel/route_eco.tcl`) |
| `make tia_tile-eco` | The tile's setup ECO on its routed database, from sign-off's extraction and then in rounds of repair, routing and extraction (flow variant `eco`, the tile's final results) |
| `make` (or `make views`) | Hand-off views of the routed tile in `build/handoff/`: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF, SDC of each mode |
| `make handoff-compare` | Holds the hand-off views to the layout and to flat timing, and writes the lane pin order |
| `make handoff-pins` | Holds both abstracts to release 1.1's pin edges and order, and reports how far the pins moved |
| `make tia_channel-lanes`, `-clocks`, `-area`, `-scan-sim`, `-xsim` | The partition's own checks (forwarded and core clock figures, outline and utilization, scan shift, four-state simulation) |
| `make tia_tile-flat`, `-clocks`, `-lanes`, `-scan-sim`, `-xsim` | The tile's own checks, including flat timing across the hierarchy |
| `make tia_channel-check-floorplan`, `make tia_tile-check-floorplan` | Floorplan and scan targets |
| `make tia_tile-latency-rtl`, `-netlist`, `-sdf`, `-table` | Four-phase pin-to-record latency on the RTL, the routed netlist, and the routed netlist with SDF at slow and fast |
| `make tia_channel-routed-timing`, `make tia_tile-routed-timing` | Each level's routed timing from the flow's extraction at sign-off's corner scales (a report, not a check) |
| `make pictures` | The layout pictures in `runs/pictures/` |

Builds go to `build/`. The test command is `make test`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, with `tia_channel.f` and `tia_tile.f` file lists |
| `tb/` | Self-checking benches of both levels |
| `model/` | Reference model and the partition case generator |
| `tests/` | Generated bench cases and release 1.1's pin tables (`tests/cases/`), and the tile case generator |
| `constraints/` | SDC of each level, both modes |
| `flow/` | Flow settings and Tcl hooks for each level, the partition views and the hand-off views |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `eco/` | The revision 1 ECO, kept outside the build (Rebuilding releases) |
| `designs/` | Design descriptions for the sign-off command |
| `scripts/` | Project checks and helpers |
| `doc/` | Specification (`plan.rst`, `interface.rst`), integration notes and the design review |
| `runs/` | Run table, run records, sign-off figures and layout pictures |
