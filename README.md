# Cascara-TIA tile

Cascara-TIA is the time interval analyzer tile of a tester timing measurement ASIC, in IHP SG13G2. It
takes 32-sample words from four pin samplers on their own forwarded 133 MHz clocks, moves them into the
core clock domain at a fixed latency, finds up to three transitions a word, interpolates each to a
quarter sample (58.7 ps), stamps it against a 48-bit time base, and sends the edge records on a 128-bit
valid/ready stream. Period, jitter and skew histograms are read and cleared through a register port.
The tile is one pin-channel partition (`tia_channel`), hardened once and placed four times, and the
tile top (`tia_tile`), with 14 SRAMs in all.

<img src="runs/pictures/tia_tile_routed.png" alt="Routed tile" width="640">

The picture shows the routed tile of run T9: four partitions in a row under the north strip, which
holds the top's logic, its two skew SRAMs and the core clock trunk. `runs/pictures/` also has the
routed partition (P11), with its three SRAM strips against the north edge and the lane group on the
south edge.

The design is signed off, and release 1.0 is commit 28372be. Its `make signoff`, in a clean clone with
an empty build folder, built the partition (run P11) and the tile (run T9) and ended
`SIGNOFF PASS tia_channel` (29 checks passed) and `SIGNOFF PASS tia_tile` (30 checks passed), with all
22 of its steps passing, every own check of both levels among them. The release runs of the sign-off command on that build passed at
both levels (Release, below). The tile met setup at the slow corner with +0.143 ns before the ECO,
which therefore made no change.

## Targets and results

Every figure below comes from the `make signoff` in a clean clone of commit 28372be with an empty
build folder (partition run P11, tile run T9, `runs/runs.rst`), or from the latency targets run on its
build afterwards. "bench" rows come from the sign-off command's bench check in that run. Sign-off
figures come from the sign-off command on its own extraction. Rows marked "own script" come from the
project's checks, which read the flow's extraction at sign-off's corner scales. Limits are the
specification's.

| Target | Limit (specification) | Result | Verdict | Run | Commit |
|---|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed; release run SIGNOFF PASS, 30 passed | met | P11 | 28372be |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed; release run SIGNOFF PASS, 31 passed | met | T9 | 28372be |
| Partition setup, slow corner, both modes | 0 ns | +0.439 ns (shift +17.99 ns) | met | P11 | 28372be |
| Partition hold, fast corner, both modes | 0 ns | +0.053 ns | met | P11 | 28372be |
| Partition slew, capacitance, fanout | Liberty | no pin over; worst slew 0.554 ns against 0.595 at an SRAM data input | met | P11 | 28372be |
| Partition clock slew | 150 ps | 82.1 ps at typical | met | P11 | 28372be |
| Tile setup, slow corner, both modes | 0 ns | +0.143 ns, with no ECO round needed (shift +18.14 ns) | met | T9 | 28372be |
| Tile hold, fast corner, both modes | 0 ns | +0.111 ns (shift +0.113 ns) | met | T9 | 28372be |
| Tile slew, capacitance, fanout | Liberty | no pin over at any corner; worst slew 0.192 ns against 0.595, worst capacitance 20.6 fF against 64 | met | T9 | 28372be |
| Tile clock slew | 150 ps | 81.2 ps at typical | met | T9 | 28372be |
| DRC and LVS | clean, no waiver | clean at both levels | met | P11, T9 | 28372be |
| Antennas | kit's rule | sign-off's check passed at both levels, the partition read through its abstract's antenna figures | met | P11, T9 | 28372be |
| Static IR drop | 3% a rail, shared 2.0% partition and 1.0% tile | 0.140% partition, 0.091% tile | met | P11, T9 | 28372be |
| Partition die area | 1,169,700 to 1,205,400 um2 | 1,187,285 um2 (892.32 by 1,330.56 um) | met | P11 | 28372be |
| Tile die area | at most 6,305,800 um2 | 6,180,921 um2 (3,649.92 by 1,693.44 um) | met | T9 | 28372be |
| Partition outline | about 2:3 | core aspect 1.4996 (own script) | met | P11 | 28372be |
| Partition utilization | 52% (own check: within 0.2 points) | 52.19% after routing (own script) | met | P11 | 28372be |
| Channels between partitions | at most 30 um | 20.16 um (own script) | met | T9 | 28372be |
| Forwarded-clock skew at the capture flops, all four instances | 0.2 ns | 0.021 ns slow, 0.009 ns fast (own script) | met | T9 | 28372be |
| Forwarded-clock insertion, all four instances | 2.7 ns | 1.406 ns slow, 0.596 ns fast (own script) | met | T9 | 28372be |
| Lane data spread, all four instances | 0.4 ns | 0.064 ns slow, 0.023 ns fast (own script) | met | T9 | 28372be |
| Core insertion, tile pin to any flop or SRAM | 5.1 ns | 4.295 ns slow, 1.784 ns fast (own script) | met | T9 | 28372be |
| Core skew across the tile | 0.8 ns | 0.676 ns slow (own script) | met | T9 | 28372be |
| Core skew inside a partition | 0.5 ns | 0.249 ns slow, 0.130 ns fast in each placed copy (own script) | met | T9 | 28372be |
| Flat timing across the hierarchy, both modes | 0 ns | no violation; setup +0.143 ns at slow, hold +0.053 ns at fast (own script) | met | T9 | 28372be |
| Scan shift through every chain | pass | 4 partition chains, 20 tile chains (own script) | met | P11, T9 | 28372be |
| Four-state simulation after reset | no unknown control output | RTL, netlist and scan netlist at both levels (own script) | met | P11, T9 | 28372be |
| Hand-off views against the layout | 20 ps (own tolerance) | within 4.1 ps at every corner, abstract as the layout (own script) | met | T9 | 28372be |
| Pin-to-record latency | at most 10 cycles | 8 cycles (bench); 7 and 8 cycles in the four-phase runs on the RTL, the routed netlists and the SDF at slow and fast | met | bench, T9 | 28372be |
| Latency spread across pins | 0 cycles | 0 in every phase set and run | met | bench, T9 | 28372be |
| Edges per pin per cycle | at least 1.0 | 1.0 | met | bench | 28372be |
| Burst edges lost | 0 | 0 | met | bench | 28372be |
| Bench coverage, lines and branches | 90% | 99.6% and 99.4% partition, 99.2% and 99.0% tile | met | P11, T9 | 28372be |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30 and 19 of 20 partition; 28 of 30 (one more proved equivalent) and 19 of 20 tile | met | P11, T9 | 28372be |
| Placed cells (estimate about 78,000) | informative | 86,900: 18,207 in each of four partitions and 14,072 in the top, antenna diodes included and fill aside (sign-off's placement figures) | informative, 11% above the estimate | P11, T9 | 28372be |
| Partition cells (estimate 16,000) | informative | 12,142 logic cells, 18,207 placed | informative | P11 | 28372be |
| Tile own cells (estimate 14,000) | informative | 5,303 logic cells, 14,072 placed | informative | T9 | 28372be |
| Power on the sustained workload, typical corner | informative | 13.64 mW a partition, 71.77 mW for the tile (typical Liberty only) | informative, estimate | P11, T9 | 28372be |

## RTL freeze

The RTL is frozen at commit 2795c55, the RTL of every routed layout from P5 on. A later RTL change
needs a reason from a report, a review or a failing test, given in its commit message. The outline was
fixed at freeze from P7's routed area at 52% utilization and 2:3, and both levels are built at it from
P9 and T7 on. "Cascara-TIA tile" (RTL freeze) gives the areas.

## Known weaknesses

- The partition's utilization (52.19%) meets its check by 0.01 points, so a few more cells in a
  rebuild would miss it again.
- In T9 the rise skew histogram's increment paths still carry two hold delay cells (1.34 ns) from the
  general hold repair, with +0.27 ns of setup slack. The tile's worst setup path has +0.143 ns.
- Five mutants survive. Four make a flop that is never reset (tile: `u_interval_calc.period_valid`,
  `u_channel_csr.jitter_start`; partition: `u_edge_stamper.marker_valid`,
  `u_edge_fifo.stream_enable_previous`). Every internal reset lasts across at least one `core_clk`
  edge, at which each of these flops takes its reset value through its own logic, so no port shows
  them. The fifth, `u_record_queue` slot 12's wrap compare stuck at 0, is equivalent, since the tail never
  passes 15, but the sign-off command did not prove it so.
- The sign-off command's DRC did not check density (its note). Its release runs leave out the kit's
  extra rules above 10,000 cells, which the whole runs of `make signoff` run.
- The own checks time the slow and fast corners only. The latency runs with SDF leave out what
  "Integration notes" (Pin-to-record latency) lists.

## Release

Release 1.0 is commit 28372be, tagged `v1.0`. Its `make signoff`, in a clean clone with an empty build
folder and 8 flow threads, gave `SIGNOFF PASS` at both levels (runs P11 and T9) and passed every own
check. Later commits change only the documents and the run records, and `runs/signoff.csv` as that
run recorded it. On that build, the release runs of the sign-off command, each with its own `--out`,
ended as follows.

| Level | Command | Verdict |
|---|---|---|
| `tia_channel` | `signoff run signoff/tia_channel.toml --release --out build/signoff/release_tia_channel` | SIGNOFF PASS, 30 checks passed |
| `tia_tile` | `signoff run signoff/tia_tile.toml --release --out build/signoff/release_tia_tile` | SIGNOFF PASS, 31 checks passed |

`signoff/pending` is empty. Nothing of the specification is open. The release runs leave out the kit's
extra DRC rules, which the whole runs of `make signoff` ran and passed, and the weaknesses above stay
as listed. The hand-off views come from `make` on the same build (`build/handoff/`), and
"Integration notes" gives their figures.

## Using the repository

You need the installed tools below on `PATH`, the IHP SG13G2 kit in `$PDK_ROOT` and
OpenROAD-flow-scripts in `$FLOW_HOME`:

- `signoff`, the project's sign-off command,
- Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.

| Command | What it does |
|---|---|
| `make test` | What CI runs: lock, benches with coverage and mutants, partition flow through placement, floorplan check, early sign-off at both levels |
| `make signoff` | Every level from RTL to GDS, the tile's ECO, the sign-off command at both levels, the own checks and the hand-off views with their comparison (hours) |
| `make tia_channel-gds`, `make tia_tile-gds` | Each level to GDS |
| `make tia_tile-eco` | The tile's setup ECO on its routed database, from sign-off's extraction and then in rounds of repair, routing and extraction (flow variant `eco`, the tile's final results) |
| `make` (or `make views`) | Hand-off views of the routed tile in `build/handoff/`: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF, SDC of each mode |
| `make handoff-compare` | Holds the hand-off views to the layout and to flat timing, and writes the lane pin order |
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
| `tests/` | Generated bench cases (`tests/cases/`) and the tile case generator |
| `constraints/` | SDC of each level, both modes |
| `flow/` | Flow settings and Tcl hooks for each level, the partition views and the hand-off views |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `scripts/` | Project checks and helpers |
| `doc/` | Specification (`plan.rst`, `interface.rst`), integration notes and the design review |
| `runs/` | Run table, run records, sign-off figures and layout pictures |
