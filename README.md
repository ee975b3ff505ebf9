# Cascara-TIA tile

Cascara-TIA is the time interval analyzer tile of a tester timing measurement ASIC, in IHP SG13G2. It
takes 32-sample words from four pin samplers on their own forwarded 133 MHz clocks, moves them into the
core clock domain at a fixed latency, finds up to three transitions a word, interpolates each to a
quarter sample (58.7 ps), stamps it against a 48-bit time base, and sends the edge records on a 128-bit
valid/ready stream. Period, jitter and skew histograms are read and cleared through a register port.
The tile is one pin-channel partition (`tia_channel`), hardened once and placed four times, and the
tile top (`tia_tile`), with 14 SRAMs in all.

![Routed tile](runs/pictures/tia_tile_routed.png)

<img src="runs/pictures/tia_channel_routed.png" alt="Routed partition" width="210">

The pictures show each level after routing (T3 and P8): the tile's four partitions in a row under the
north strip with the two skew SRAMs and the core clock trunk, and one partition with its three SRAM
strips against the north edge and the lane group on the south edge.

The partition is **signed off**: P8, built by `make signoff` in a clean clone with an empty build
folder, ended `SIGNOFF PASS tia_channel` (28 checks passed; setup +0.230 ns, hold +0.045 ns), and the
project's own checks on it passed. The tile is **not signed off**. Its latest whole sign-off run, T3,
was built on the earlier partition P5: it passed setup, hold, grid, IR drop, DRC, LVS and
equivalence, and stayed open on clock slew behind its balance buffers, on slew and capacitance of
long nets, and on `levels`. T4 (to GDS on P7's views, without a sign-off run) showed the clock fix
holding (89.5 ps at typical, read with the flow's extraction) and the causes of the other two items,
which the committed flow now repairs. The tile on P8's views (T5) passed global routing with no
overflow and +0.01 ns of setup in the global-route view, but its detailed routing stopped
converging (84 violations, then 35 minutes on one guide-tile pass) and was stopped; no tile run with
these fixes has reached the sign-off command, so the tile's items stay open.
`signoff/pending` lists every open item with its figure and cause, T3's among them.

## RTL freeze

The RTL is frozen at commit 2795c55, the RTL that P5, P7, P8 and T3 to T5 were built from. A later RTL change
needs a reason from a report, a review or a failing test. From P7's routed cell area (304,496 um2 of
cells and 288,800 um2 of SRAM), 52% utilization gives a partition core of 872.14 by 1,308.22 um, and a
tile die of about 3,650 by 1,633 um with those partitions. The built partition core is 850.08 by
1,273.86 um (54.79%, aspect 1.4985) and the built tile die 3,561.60 by 1,598.94 um. The
specification's RTL freeze section gives the areas.

## Targets and results

Each figure names the run that made it (`runs/runs.rst`). P5, P7, P8 and T3 used the RTL of commit 2795c55. Their
figures come from the sign-off command on extracted parasitics unless the row names the project's own
script, which reads the flow's extraction.

| Target | Limit | Result | Run |
|---|---|---|---|
| Partition setup, slow corner | 0 ns | +0.230 ns (P5: −0.594 ns) | P8 |
| Partition hold, fast corner | 0 ns | +0.045 ns | P8 |
| Partition shift mode | 0 ns | setup +18.18 ns, hold +0.045 ns | P8 |
| Partition slew, capacitance, fanout | Liberty | met; worst 272.4 fF against 300 (P7: 313 fF) | P8 |
| Partition clock slew | 150 ps | 106.55 ps | P8 |
| Tile setup and hold, both modes, every corner | 0 ns | setup +0.317 ns slow, hold +0.076 ns fast | T3 |
| Tile clock slew | 150 ps | 315.5 ps on 118 of 1,986 pins (open) | T3 |
| Tile slew and capacitance | Liberty | 9 slew and 5 capacitance misses (open) | T3 |
| DRC and LVS | clean | clean at both levels | P8, T3 |
| Static IR drop | 2.0% partition, 1.0% tile | 0.10% partition, 0.17% tile | P8, T3 |
| Partition cells (estimate 16,000) | informative | 12,142 logic cells, 18,329 placed, `TRANSITIONS` = 3 | P8 |
| Tile own cells (estimate 14,000) | informative | 5,319 logic cells | T3 |
| Partition utilization | 52% | 54.99% after routing (own script) | P8 |
| Partition outline | 2:3 | core aspect 1.4985 (own script) | P8 |
| Channels between partitions | at most 30 um | 20.16 um (own script) | T3 |
| Forwarded clock skew at the capture flops, all four instances | 0.2 ns | 0.013 ns slow, 0.007 ns fast (own script) | T3 |
| Forwarded clock insertion, all four instances | 2.7 ns | 1.357 ns slow, 0.595 ns fast (own script) | T3 |
| Lane data spread, all four instances | 0.4 ns | at most 0.068 ns slow, 0.028 ns fast (own script) | T3 |
| Core insertion, tile pin to any flop or SRAM | 5.1 ns | 3.577 ns slow (own script) | T3 |
| Core skew across the tile | 0.8 ns | 0.359 ns slow (own script) | T3 |
| Core skew inside a partition | 0.5 ns | 0.285 ns slow, 0.174 ns fast (own script) | P8 |
| Core clock to the partition pins | 2.0 ns | 1.644 to 1.653 ns slow (own script) | T3 |
| Flat timing across the hierarchy | 0 ns | −0.118 ns setup at slow inside each partition (P5's miss), all else met (own script, open) | T3 |
| Scan shift through every chain | pass | 4 partition chains, 20 tile chains pass (own script) | P8, T3 |
| Four-state simulation after reset | no unknown control output | RTL, synthesized and scan netlists pass at both levels (own script) | P8, T3 |
| Pin to record latency | at most 10 cycles | 8 cycles | bench |
| Edges per pin per cycle | at least 1.0 | 1.0 | bench |
| Burst edges lost | 0 | 0 | bench |
| Latency spread across pins | 0 cycles | 0 | bench |
| Bench coverage, lines and branches | 90% | 99.6% and 99.4% partition, 99.2% and 99.0% tile | bench |
| Mutants caught | 85% of 30, 70% of 20 | 93.3% and 95% partition, 26 of 30 and 18 of 20 tile | bench |

The bench rows come from `make test` and the sign-off command's bench, coverage and mutant checks. The
power figures of P5 (13.3 mW at the slow corner, on the sustained workload) rest on the sign-off
command's power check.

## Using the repository

You need the installed tools below on `PATH`, the IHP SG13G2 kit in `$PDK_ROOT` and
OpenROAD-flow-scripts in `$FLOW_HOME`:

- `signoff`, the project's sign-off command,
- Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.

| Command | What it does |
|---|---|
| `make test` | What CI runs: lock, benches with mutants, partition flow through placement, floorplan check, early sign-off at both levels |
| `make tia_channel-gds`, `make tia_tile-gds` | Each level to GDS |
| `make tia_channel-lanes`, `-clocks`, `-area`, `-scan-sim`, `-xsim` | The partition's own checks (forwarded and core clock figures, utilization, scan shift, four-state simulation) |
| `make tia_tile-flat`, `-clocks`, `-lanes`, `-scan-sim`, `-xsim` | The tile's own checks, including flat timing across the hierarchy |
| `make tia_channel-place` | Partition from RTL through detailed placement |
| `make tia_tile-place` | Tile through detailed placement, on the partition's views |
| `make tia_channel-views` | Partition abstract and timing views |
| `make tia_channel-check-floorplan`, `make tia_tile-check-floorplan` | Floorplan and scan targets |
| `make` (or `make views`) | Hand-off views of the routed tile in `build/handoff/`: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF, SDC of each mode |
| `make signoff` | Every level from RTL to GDS, the sign-off command at both levels and the own checks (hours) |

Builds go to `build/`. The test command is `make test`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, with `tia_channel.f` and `tia_tile.f` file lists |
| `tb/` | Self-checking benches of both levels |
| `model/` | Reference model and the partition case generator |
| `tests/` | Generated bench cases (`tests/cases/`) and the tile case generator |
| `constraints/` | SDC of each level, both modes |
| `flow/` | Flow settings and Tcl hooks for each level |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `scripts/` | Project checks and helpers |
| `doc/` | Specification (`plan.rst`, `interface.rst`) and the design review |
| `runs/` | Run table, run records and layout pictures |
