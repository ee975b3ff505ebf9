# Cascara-TIA tile

Cascara-TIA is the time interval analyzer tile of a tester timing measurement ASIC, in IHP SG13G2. It
takes 32-sample words from four pin samplers on their own forwarded 133 MHz clocks, moves them into the
core clock domain at a fixed latency, finds up to three transitions a word, interpolates each to a
quarter sample (58.7 ps), stamps it against a 48-bit time base, and sends the edge records on a 128-bit
valid/ready stream. Period, jitter and skew histograms are read and cleared through a register port.
The tile is one pin-channel partition (`tia_channel`), hardened once and placed four times, and the
tile top (`tia_tile`), with 14 SRAMs in all.

<img src="runs/pictures/tia_tile_routed.png" alt="Routed tile" width="640">

The picture shows the routed tile of release 2.0 (run T14): four partitions in a row under the north
strip, which holds the top's logic, its two skew SRAMs and the core clock trunk. `runs/pictures/`
also has the routed partition (P16), with its three SRAM strips against the north edge and the lane
group on the south edge.

The latest release is 2.0, commit 1e87a3a, signed off at both levels. Release 2.0 is revision 2, a new
set of base layers for both levels with the function of revision 1: the revision 1 change is folded
into `rtl/`, each level carries spare cell groups and spare flops for later metal-only fixes (21
groups in the partition, 31 in the top), and `ID.REVISION` reads 0x02 from tie cells that a metal
change can swap. The outlines grow for the spare cells (partition 897.12 by 1,338.12 um, tile
3,669.12 by 1,701.00 um) and every pin keeps its edge and order.

**The design on `main` is not signed off.** After release 2.0 the RTL was repaired where a receiver got
wrong 48-bit edge times or the register port hung: start and restart full markers now go out after
the records of earlier words and before those of their own word, the marker owed after a drop or when
`STREAM_EN` returns carries the time of the pin's latest dispatched item, and a histogram register
operation takes a hit's slot instead of waiting for a cycle without hits. Core and lane skew are now
judged with early and late derates and common-path pessimism removed, which release 2.0's tile misses
(0.920 ns across the tile at the tree stage, an estimate on placement wires, against 0.8), and the tile's tree was changed to meet it.
The layouts of the repaired design (P18, T16, `make signoff` of b76f600) miss the partition's setup
by 0.119 ns, its clock slew and its utilization, so the tile is not signed off either. The table below
gives their figures, and `signoff/pending` lists each miss.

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

`signoff/pending` is empty. The hand-off views come from `make` on the same build (`build/handoff/`),
and "Integration notes" gives their figures.

## Targets and results

Every figure below comes from the `make signoff` of commit b76f600 in a clean clone with an empty
build folder (partition P18, tile T16, `runs/p17_t15_repair_build.rst`). "bench" rows come from the
sign-off command's bench check in that run. Sign-off figures come from the sign-off command on its own
extraction. Rows marked "own script" come from the project's checks, which read the flow's extraction
at sign-off's corner scales. Limits are the specification's. Release 2.0's figures are in its record
(`runs/t14_release_2_0.rst`).

| Target | Limit (specification) | Result | Verdict | Run |
|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF FAIL: 26 checks passed, slack and clocks failed | missed | P18 |
| Sign-off, tile | SIGNOFF PASS | no verdict: the run passed 27 checks (slack on the partition's views, LVS, IR, bench, coverage, mutants among them) and its DRC was still running when the records were written; its levels check reads the partition's failed verdict | missed | T16 |
| Partition setup, slow corner, both modes | 0 ns | −0.119 ns at one endpoint (`u_interval_calc/jitter_offset[23]`) | missed | P18 |
| Partition hold, fast corner, both modes | 0 ns | +0.059 ns | met | P18 |
| Partition slew, capacitance, fanout | Liberty | sign-off's electrical check passed | met | P18 |
| Partition clock slew | 150 ps | 225 ps at typical at four pins of the record counter | missed | P18 |
| Tile setup and hold, top only | 0 ns | +0.336 ns at slow, +0.104 ns hold at fast (own script, flow extraction) | met, estimate | T16 |
| DRC and LVS, partition | clean, no waiver | clean, the kit's extra rules included (1,184 s) | met | P18 |
| Antennas, partition | kit's rule | sign-off's check passed | met | P18 |
| Static IR drop, partition | 2.0% of the 3% | 0.121% | met | P18 |
| Partition die area | 1,169,700 to 1,205,400 um2 | 1,200,454 um2 (897.12 by 1,338.12 um) | met | P18 |
| Tile die area | at most 6,305,800 um2 | 6,241,173 um2 (3,669.12 by 1,701.00 um) | met | T16 |
| Partition outline | about 2:3 | core aspect 1.5000 (own script) | met | P18 |
| Partition utilization | 52% (own check: within 0.2 points) | 52.87% after routing (own script) | missed | P18 |
| Channels between partitions | at most 30 um | 20.16 um (own script) | met | T16 |
| Forwarded-clock skew at the capture flops, all four instances | 0.2 ns | 0.033 ns slow (own script, common-path pessimism removed) | met | T16 |
| Forwarded-clock insertion, all four instances | 2.7 ns | 1.346 ns slow (own script) | met | T16 |
| Lane data spread, all four instances | 0.4 ns | 0.062 ns slow (own script) | met | T16 |
| Core insertion, tile pin to any flop or SRAM | 5.1 ns | 4.062 ns slow, 1.740 ns fast (own script) | met | T16 |
| Core skew across the tile | 0.8 ns | 0.679 ns slow, late less early with common-path pessimism removed (own script) | met | T16 |
| Core skew inside a partition | 0.5 ns | 0.456 ns slow in each placed copy (own script, same measure) | met | T16 |
| Flat timing across the hierarchy, both modes | 0 ns | −0.119 ns at slow, the partition's path; none in the top (own script) | missed | T16 |
| Scan shift through every chain | pass | 4 partition chains, 20 tile chains (own script) | met | P18, T16 |
| Four-state simulation after reset | no unknown control output | RTL, netlist and scan netlist at both levels (own script) | met | P18, T16 |
| Hand-off views against the layout, abstract pins against release 1.1 | own tolerance, same edge and order | `make handoff-compare` and `make handoff-pins` passed | met | T16 |
| Pin-to-record latency | at most 10 cycles | 8 cycles (bench); 7 and 8 cycles in the four-phase run on the routed netlist | met | bench, T16 |
| Latency spread across pins | 0 cycles | 0 in every phase set (bench and routed netlist) | met | bench, T16 |
| Edges per pin per cycle | at least 1.0 | 1.0 | met | bench |
| Burst edges lost | 0 | 0 | met | bench |
| Bench coverage, lines and branches | 90% | 99.6% and 99.5% partition | met | P18 |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30 and 19 of 20 partition | met | P18 |
| Power on the sustained workload, typical corner | informative | 15.42 mW a partition (14.11 in release 2.0, the clock buffers; typical Liberty only) | informative, estimate | P18 |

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
markers, Edge stream, Histogram access), which the design review's RV3 rows cover.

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

On `main`, from P18 and T16 unless another run is named:

- The partition misses setup by 0.119 ns on one endpoint, the clock slew limit at four pins of the
  record counter (225 ps at typical), and its utilization target (52.87%). The repaired RTL synthesizes
  to release 2.0's area, but the partition's clock balancing now aims at a latest sink about 0.2 ns
  later and adds about 470 more balance buffers. The die is already at its goal's maximum for a 2:3
  core. The partition has no setup ECO stage on its routed database, as the tile has.
- The tile has no sign-off verdict on the repaired design, and no latency run with SDF, hand-off
  comparison of the latency tables or release run was made on it.
- Beyond the traffic envelope, hits on alternating bins in every cycle keep a displaced hit held, and
  a histogram operation that follows another waits, with the register port, until a cycle brings no
  hit or a hit on the held bin ("Interface", Histogram access). Both SRAM ports are busy in every such
  cycle.
- A restart on a pin that had a record in the cycle before its word costs that pin one cycle of
  latency until it has a cycle without a record, and a restart while an earlier start marker waits
  drops the records behind that marker (counted in `QUEUE_DROPS`).
- An update of two on a bin at 0xFFFF_FFFE cannot be reached from the ports, so its saturation has no
  test.
- The tile's core skew at the tree stage read 0.581 ns on placement estimates and 1.125 ns on a global
  route estimate of the same tree. T16's routed figure (0.679 ns) is the judge, with 0.12 ns to spare.
- The partition's sign-off hold slack is +0.059 ns (P17 read +0.003 ns).

These stand as at release 2.0:

- The spare flops are not dont_touch while the tree builder connects them and while global routing's
  repairs run (in the top also through placement), because the tools refuse to buffer a net that a
  dont_touch pin loads. A sizing in those windows is found by the floorplan checks, not prevented. In
  the top each spare flop's chain output drives a `sg13g2_buf_2` that the plan's area did not count
  (33 cells).
- The four south strip groups bring ten signal nets and four clock lines 1.3 mm across the
  partitions, with repeaters in the south strip that serve only the spares (32 cells, up to 332 um
  from a group, left out of the distance check).
- Spare flops are among the tile's latest core clock sinks (`g_spare[28]` at 4.062 ns late in T16).
- Mutant survivors: partition 108 (control, a never-reset flop) in P18; tile 10 and 104 (never-reset
  flops), 98 (control, a clock-gate enable stuck at 1, equal in function) and, in T16's sign-off run,
  31 (record queue slot 12's wrap compare stuck at 0, equal in function because a wrapped position is
  at most 2, an analysis by reading). Release 2.0's survivors are named in `runs/t14_release_2_0.rst`, those of the extra draws
  in `runs/m1_mutant_draws.rst` (M3). `lap_known` held by `word_active` stuck at 1 differs from the
  design only if `read_release` falls without a core reset, which the specification excludes (an
  analysis by reading, no test).
- One review finding of revision 1 has no test of its own (DR-16, a statement of the specification).
  RV2-5 (antenna repair of a metal-only change) is covered only when such a change is made.
- The sign-off command's DRC did not check density (its note), and its release runs leave out the
  kit's extra rules above 10,000 cells. In a clean clone it finds no locked limits (lock N/A).
- The own checks time the slow and fast corners only. Each layout was built once, so the run-to-run
  spread of the figures is not known.

## Using the repository

You need the installed tools below on `PATH`, the IHP SG13G2 kit in `$PDK_ROOT` and
OpenROAD-flow-scripts in `$FLOW_HOME`:

- `signoff`, the project's sign-off command,
- Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.

| Command | What it does |
|---|---|
| `make test` | What CI runs: lock, both benches with coverage and mutants, partition flow through placement, floorplan check, early sign-off at both levels |
| `make signoff` | Every level from RTL to GDS, the tile's setup ECO included, the sign-off command on both levels, the own checks and the hand-off views with their comparisons (hours) |
| `make tia_channel-gds`, `make tia_tile-gds` | Each level to GDS |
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
