# Cascara-TIA tile

Cascara-TIA is the time interval analyzer tile of a tester timing measurement ASIC, in IHP SG13G2. It
takes 32-sample words from four pin samplers on their own forwarded 133 MHz clocks, moves them into the
core clock domain at a fixed latency, finds up to three transitions a word, interpolates each to a
quarter sample (58.7 ps), stamps it against a 48-bit time base, and sends the edge records on a 128-bit
valid/ready stream. Period, jitter and skew histograms are read and cleared through a register port.
The tile is one pin-channel partition (`tia_channel`), hardened once and placed four times, and the
tile top (`tia_tile`), with 14 SRAMs in all.

<img src="runs/pictures/tia_tile_routed.png" alt="Routed tile" width="640">

The picture shows the routed tile of revision 2's development run T13: four partitions in a row under
the north strip, which holds the top's logic, its two skew SRAMs and the core clock trunk.
`runs/pictures/` also has the routed partition (P15), with its three SRAM strips against the north
edge and the lane group on the south edge.

This commit builds revision 2, which is not signed off yet. Revision 2 is a new set of base layers
for both levels with the function of revision 1: the revision 1 change is folded into `rtl/`, each
level carries spare cell groups and spare flops for later metal-only fixes (21 groups in the
partition, 31 in the top), and `ID.REVISION` reads 0x02 from tie cells that a metal change can swap.
The outlines grow for the spare cells (partition 897.12 by 1,338.12 um, tile 3,669.12 by 1,701.00
um) and every pin keeps its edge and order. "Revision 2" below gives what has been built and checked.
The latest signed-off release is 1.1 (commit ae2a75b), whose figures fill the targets table.

## Releases

| Release | Commit | What changed | Runs | Verdicts |
|---|---|---|---|---|
| 1.0 | 28372be | First release | P11, T9 (`runs/t9_release_build.rst`) | `make signoff`: SIGNOFF PASS `tia_channel` (29 passed), SIGNOFF PASS `tia_tile` (30 passed); release runs SIGNOFF PASS at both levels (30 and 31 passed) |
| 1.1 | ae2a75b | Revision 1: `TB_STATUS.RESTARTED` and `ID.REVISION`, by an ECO on the routed 1.0 tile (`eco/rev1/`, `flow/tia_tile/eco_rev1.tcl`) | P13, T11, R2 (`runs/r2_revision1_release.rst`) | `make signoff` (25 of 25 steps): SIGNOFF PASS `tia_channel` (28 passed), SIGNOFF PASS `tia_tile_rev1` (30 passed); release runs SIGNOFF PASS at both levels (29 and 31 passed) |

After release 1.1 the benches were extended, and the three layouts were rebuilt on another machine
(R3): each final DEF equals its release build's, and the extended benches passed the sign-off
command's bench, gate-level, coverage and mutant checks at both levels on them
(`runs/r2_revision1_release.rst`).

Release 1.0's tile is rebuilt by every `make signoff` as the ECO's start, and it is not signed off
again there. The frozen check of `signoff/tia_tile_rev1.toml` ties the two layouts: the same ports,
pins, pin order, outline and placement, and the same clock tree but for the one added sink. No tag
marks either release in the repository.

On the release 1.1 build, after the whole runs had written `runs/signoff.csv`, the release runs of the
sign-off command ended as follows. They leave out the kit's extra DRC rules, which the whole runs ran
and passed.

| Level | Command | Verdict |
|---|---|---|
| `tia_channel` | `signoff run signoff/tia_channel.toml --release --out build/signoff/release_tia_channel` | SIGNOFF PASS, 29 checks passed |
| `tia_tile` revision 1 | `signoff run signoff/tia_tile_rev1.toml --release --out build/signoff/release_tia_tile_rev1` | SIGNOFF PASS, 31 checks passed |

`signoff/pending` is empty. The hand-off views come from `make` on the same build (`build/handoff/`),
and "Integration notes" gives their figures and what revision 1 changes.

## Targets and results

Every figure below comes from the `make signoff` in a clean clone of commit ae2a75b with an empty
build folder (partition P13, release 1.0 tile T11, revision 1 tile R2, `runs/runs.rst`), unless its
row names another run. "bench" rows come from the sign-off command's bench check in that run. Sign-off
figures come from the sign-off command on its own extraction. Rows marked "own script" come from the
project's checks, which read the flow's extraction at sign-off's corner scales. Limits are the
specification's.

| Target | Limit (specification) | Result | Verdict | Run | Commit |
|---|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (lock N/A in the clean clone); release run SIGNOFF PASS, 29 passed | met | P13 | ae2a75b |
| Sign-off, tile (revision 1) | SIGNOFF PASS | SIGNOFF PASS `tia_tile_rev1`, 30 checks passed (lock N/A in the clean clone); release run SIGNOFF PASS, 31 passed | met | R2 | ae2a75b |
| Partition setup, slow corner, both modes | 0 ns | +0.439 ns (shift +17.99 ns) | met | P13 | ae2a75b |
| Partition hold, fast corner, both modes | 0 ns | +0.053 ns | met | P13 | ae2a75b |
| Partition slew, capacitance, fanout | Liberty | no pin over; worst slew 0.554 ns against 0.595 at an SRAM data input | met | P13 | ae2a75b |
| Partition clock slew | 150 ps | 82.1 ps at typical | met | P13 | ae2a75b |
| ECO against release 1.0's layout (frozen check) | ports, pins, pin order, outline, placement and clock tree kept; goals set before the run: at most 30 cells added, 4 resized, none moved or removed | all kept, the clock tree but for the added flag flop; TopMetal1 and TopMetal2 unchanged; 18 cells added, 0 resized, 0 moved, 0 removed, 65 nets rerouted | met | R2 | ae2a75b |
| Tile setup, slow corner, both modes | 0 ns | +0.143 ns, as release 1.0, with no repair round needed (shift +18.14 ns) | met | R2 | ae2a75b |
| Tile hold, fast corner, both modes | 0 ns | +0.111 ns, as release 1.0 (shift +0.113 ns) | met | R2 | ae2a75b |
| Tile slew, capacitance, fanout | Liberty | no pin over at any corner; worst slew 0.192 ns against 0.595, worst capacitance 20.6 fF against 64 | met | R2 | ae2a75b |
| Tile clock slew | 150 ps | 81.2 ps at typical | met | R2 | ae2a75b |
| DRC and LVS | clean, no waiver | clean at both levels, the kit's extra rules included (tile DRC 7,359 s at 12 threads) | met | P13, R2 | ae2a75b |
| Antennas | kit's rule | sign-off's check passed at both levels, the partition read through its abstract's antenna figures | met | P13, R2 | ae2a75b |
| Static IR drop | 3% a rail, shared 2.0% partition and 1.0% tile | 0.140% partition, 0.091% tile | met | P13, R2 | ae2a75b |
| Partition die area | 1,169,700 to 1,205,400 um2 | 1,187,285 um2 (892.32 by 1,330.56 um) | met | P13 | ae2a75b |
| Tile die area | at most 6,305,800 um2 | 6,180,921 um2 (3,649.92 by 1,693.44 um) | met | R2 | ae2a75b |
| Partition outline | about 2:3 | core aspect 1.4996 (own script) | met | P13 | ae2a75b |
| Partition utilization | 52% (own check: within 0.2 points) | 52.19% after routing (own script) | met | P13 | ae2a75b |
| Channels between partitions | at most 30 um | 20.16 um (own script) | met | R2 | ae2a75b |
| Forwarded-clock skew at the capture flops, all four instances | 0.2 ns | 0.021 ns slow, 0.009 ns fast (own script; every lane bit equal to release 1.0's) | met | R2 | ae2a75b |
| Forwarded-clock insertion, all four instances | 2.7 ns | 1.406 ns slow, 0.596 ns fast (own script) | met | R2 | ae2a75b |
| Lane data spread, all four instances | 0.4 ns | 0.064 ns slow, 0.023 ns fast (own script) | met | R2 | ae2a75b |
| Core insertion, tile pin to any flop or SRAM | 5.1 ns | 4.296 ns slow, 1.784 ns fast (own script; release 1.0 4.295 ns slow) | met | R2 | ae2a75b |
| Core skew across the tile | 0.8 ns | 0.677 ns slow (own script; release 1.0 0.676 ns) | met | R2 | ae2a75b |
| Core skew inside a partition | 0.5 ns | 0.249 ns slow, 0.130 ns fast in each placed copy (own script) | met | R2 | ae2a75b |
| Flat timing across the hierarchy, both modes | 0 ns | no violation; setup +0.143 ns at slow, hold +0.053 ns at fast (own script) | met | R2 | ae2a75b |
| Scan shift through every chain | pass | 4 partition chains, 20 tile chains, top chains of 497, 496, 496 and 496 flops with the flag flop on chain 16 (own script) | met | P13, R2 | ae2a75b |
| Four-state simulation after reset | no unknown control output | RTL, netlist and scan netlist at both levels, the tile's from the patched RTL and its layout (own script) | met | P13, R2 | ae2a75b |
| Hand-off views against the layout | 20 ps (own tolerance) | within 4.1 ps at every corner, abstract as the layout (own script) | met | R2 | ae2a75b |
| Abstract and lane pin order against release 1.0 | equal | identical LEF, byte for byte (own script) | met | R2, T11 | ae2a75b |
| Pin-to-record latency | at most 10 cycles | 8 cycles (bench, revision 1); 7 and 8 cycles in the four-phase run on R2's routed netlist; on revision 1's RTL and with SDF at slow and fast on R3 (R2's layout rebuilt) 7 and 8, every cell as release 1.0's (T9) | met | bench, R2; R3 | ae2a75b; 1f9a5d5 |
| Latency spread across pins | 0 cycles | 0 in every phase set and run | met | bench, R2; R3 | ae2a75b; 1f9a5d5 |
| Edges per pin per cycle | at least 1.0 | 1.0 | met | bench | ae2a75b |
| Burst edges lost | 0 | 0 | met | bench | ae2a75b |
| Bench coverage, lines and branches | 90% | 99.6% and 99.4% partition, 99.2% and 99.0% tile (revision 1 bench) | met | P13, R2 | ae2a75b |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30 and 19 of 20 partition; 28 of 30 and 19 of 20 tile on the revision 1 RTL (one more proved equivalent) | met | P13, R2 | ae2a75b |
| Placed cells (estimate about 78,000) | informative | 86,918: 18,207 in each of four partitions and 14,090 in the top, antenna diodes included and fill aside (sign-off's placement figures) | informative, 11% above the estimate | P13, R2 | ae2a75b |
| Partition cells (estimate 16,000) | informative | 12,142 logic cells, 18,207 placed | informative | P13 | ae2a75b |
| Tile own cells (estimate 14,000) | informative | 14,090 placed, release 1.0's 14,072 and the 18 of the ECO | informative | R2 | ae2a75b |
| Power on the sustained workload, typical corner | informative | 13.64 mW a partition, 71.77 mW for the tile (typical Liberty only) | informative, estimate | P13, R2 | ae2a75b |

## Revision 2

Revision 2 has been built in development runs from the commits before this one: the partition P15
(`runs/p14_p15_revision2_partition.rst`) and the tile T13 on P15's views
(`runs/t12_t13_revision2_tile.rst`). Release 2.0 needs one clean `make signoff` of one commit that
ends SIGNOFF PASS at both levels with every own check passing, and that run has not been made. What
the development runs showed:

| Item | Limit | P15 partition | T13 tile |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | whole run: 29 checks passed, DRC included; `record` failed against release 1.1's figures in `runs/signoff.csv` (not recorded) | trial: 8 checks passed (equivalence, RTL, electrical, slack, constraints, structure); LVS failed for want of a passing partition run |
| Setup, slow corner (sign-off) | 0 ns | +0.246 ns | +0.218 ns (sign-off extraction, before the setup ECO) |
| Hold, fast corner (sign-off) | 0 ns | +0.058 ns | +0.128 ns (both corners) |
| Spare cells | plan | 21 groups of 15 cells and a pair, 4,059 um2 | 31 groups, a pair and 16 revision ties |
| Largest distance from a logic cell to a group | about 200 um | 161.4 um | 145.9 um after placement |
| Die | partition 1,169,700 to 1,205,400 um2, tile at most 6,305,800 um2 | 1,200,454 um2 (897.12 by 1,338.12 um) | 6,241,173 um2 (3,669.12 by 1,701.00 um) |
| Utilization after routing (own script) | 52% within 0.2 points | 52.00% | |
| Core insertion and skew (own script) | 5.1 ns; 0.8 ns tile, 0.5 ns partition | 2.052 ns, 0.299 ns inside | 4.090 ns, 0.507 ns tile, 0.299 ns each partition |
| Lane skew, insertion, data spread, slow (own script) | 0.2, 2.7, 0.4 ns | 0.016, 0.792, 0.066 ns | 0.016, 1.358, 0.080 ns, all four |
| Flat timing, scan shift, four-state simulation (own scripts) | pass | scan and four-state pass | all pass |
| Four-phase latency on the routed netlist; hand-off views against flat timing (own scripts) | at most 10 cycles, equal on all pins; 20 ps | | 7 and 8 cycles, equal; within 3.1 ps |
| Pins against release 1.1 (`make handoff-pins`) | same edge and order | pass | fail: two pairs of scan pins swapped; fixed in the pin script afterwards, not yet rebuilt |
| Static IR drop | 2.0% partition | 0.110% | not run |
| Power, sustained workload, typical | informative | 14.11 mW (estimate) | not run |

## RTL freeze

The RTL was frozen at commit 2795c55 for releases 1.0 and 1.1, whose revision 1 changed a copy of it
by a patch. Revision 2 changes `rtl/` for three reasons: the signed-off revision 1 change is folded in
(commit e577a7a, whose `rtl/` equals release 1.1's patched copy file for file), the spare groups and
spare flop pairs are added, and `ID.REVISION` comes from tie cells. "Cascara-TIA tile" (Base-layer
revision 2) derives the spare groups and the new outline.

## Rebuilding earlier releases

Each release rebuilds from its own commit in a clean clone with an empty build folder:

    git clone REPOSITORY tia && cd tia && git checkout 28372be && make signoff    # release 1.0
    git clone REPOSITORY tia && cd tia && git checkout ae2a75b && make signoff    # release 1.1

Release 1.1's `make signoff` builds release 1.0's tile first, since its revision 1 ECO starts from
that routed database. The current commit no longer builds either of them.

## Known weaknesses

Release 1.1's weaknesses are listed in its commit's README. These stand at this commit:

- Revision 2 is not signed off. No clean `make signoff` of one commit has run, the tile's whole
  sign-off run (DRC and LVS among its checks) has not run on any revision 2 tile, and
  `runs/signoff.csv` still holds release 1.1's figures, so a sign-off run without `--record` fails
  its record check, as P15's did.
- T13's abstract has two pairs of scan pins in an order that differs from release 1.1's. The pin
  script was fixed after T13 and has been tried on the floorplan only.
- The partition's sign-off setup slack fell from +0.439 ns (P13) to +0.246 ns (P15), on the same path
  (`rec_ready` to the edge FIFO's output clock gates) through a weaker placement buffer.
- The spare flops are not dont_touch while the tree builder connects them and while global routing's
  repairs run (in the top also through placement), because the tools refuse to buffer a net that a
  dont_touch pin loads. A sizing in those windows is found by the floorplan checks, not prevented. In
  the top each spare flop's chain output drives a `sg13g2_buf_2` that the plan's area did not count
  (33 cells).
- The four south strip groups bring ten signal nets and four clock lines 1.3 mm across the
  partitions, with repeaters in the south strip that serve only the spares (32 cells, up to 332 um
  from a group, left out of the distance check).
- The tile's estimated skew rose with the spare flops (0.745 ns at T12's tree before their clock lines
  were split off; T13 reads 0.507 ns routed).
- Mutant survivors are named in `runs/m1_mutant_draws.rst` (M3). `lap_known` held by
  `word_active` stuck at 1, a survivor of the partition's seed 3 draw, differs from the design only if
  `read_release` falls without a core reset, which the specification excludes (an analysis by
  reading, no test). Whether the command proves record queue slot 12's wrap compare equivalent still
  varies between runs.
- One review finding of revision 1 has no test of its own (DR-16, a statement of the specification).
  RV2-5 (antenna repair of a metal-only change) is covered only when such a change is made.
- Most figures in "Integration notes" outside its Revision 2 section are release 1.0's and 1.1's.
- The sign-off command's DRC did not check density (its note), and its release runs leave out the
  kit's extra rules above 10,000 cells. In a clean clone it finds no locked limits (lock N/A).
- The own checks time the slow and fast corners only.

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
| `designs/` | Design descriptions for the sign-off command |
| `scripts/` | Project checks and helpers |
| `doc/` | Specification (`plan.rst`, `interface.rst`), integration notes and the design review |
| `runs/` | Run table, run records, sign-off figures and layout pictures |
