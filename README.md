# Cascara-TIA tile

Cascara-TIA is the time interval analyzer tile of a tester timing measurement ASIC, in IHP SG13G2. It
takes 32-sample words from four pin samplers on their own forwarded 133 MHz clocks, moves them into the
core clock domain at a fixed latency, finds up to three transitions a word, interpolates each to a
quarter sample (58.7 ps), stamps it against a 48-bit time base, and sends the edge records on a 128-bit
valid/ready stream. Period, jitter and skew histograms are read and cleared through a register port.
The tile is one pin-channel partition (`tia_channel`), hardened once and placed four times, and the
tile top (`tia_tile`), with 14 SRAMs in all.

<img src="runs/pictures/tia_tile_routed.png" alt="Routed tile" width="640">

The picture shows the routed tile of run T7: four partitions in a row under the north strip, which
holds the top's logic, its two skew SRAMs and the core clock trunk. `runs/pictures/` also has the
routed partition (P9), with its three SRAM strips against the north edge and the lane group on the
south edge.

Both levels pass the sign-off command. `make signoff` in a clean clone of commit 6b25d27 with an empty
build folder built both levels from RTL to GDS (runs P9 and T7) and ended `SIGNOFF PASS tia_channel`
(29 checks passed) and `SIGNOFF PASS tia_tile` (30 checks passed). The release runs of the sign-off
command on that build ended `SIGNOFF PASS tia_channel` (30 passed) and `SIGNOFF PASS tia_tile` (31
passed). Of the 22 steps of that `make signoff`, 21 passed. The one that failed is an own check: the
partition's utilization is 52.26% after routing, against the specification's 52% and the check's 0.2
points, and it stands in `signoff/pending`. Until it passes, the design is not signed off as a whole
and release 1.0 is not tagged (Release, below).

## Targets and results

Every figure below comes from one `make signoff` in a clean clone of commit 6b25d27 with an empty
build folder (runs P9 and T7, `runs/runs.rst`), unless its row names another source. "bench" rows come
from the sign-off command's bench check in that run. Sign-off figures
come from the sign-off command on its own extraction. Rows marked "own script" come from the project's
checks, which read the flow's extraction at sign-off's corner scales. Limits are the specification's.

| Target | Limit (specification) | Result | Verdict | Run | Commit |
|---|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | met | P9 | 6b25d27 |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | met | T7 | 6b25d27 |
| Partition setup, slow corner, both modes | 0 ns | +0.401 ns (shift +17.96 ns) | met | P9 | 6b25d27 |
| Partition hold, fast corner, both modes | 0 ns | +0.0595 ns | met | P9 | 6b25d27 |
| Partition slew, capacitance, fanout | Liberty | no pin over; worst slew 0.573 ns against 0.595 at an SRAM data input | met | P9 | 6b25d27 |
| Partition clock slew | 150 ps | 83.4 ps at typical | met | P9 | 6b25d27 |
| Tile setup, slow corner, both modes | 0 ns | +0.0266 ns (shift +18.26 ns); −0.005 ns in the flow before the ECO | met | T7 | 6b25d27 |
| Tile hold, fast corner, both modes | 0 ns | +0.1232 ns | met | T7 | 6b25d27 |
| Tile slew, capacitance, fanout | Liberty | no pin over at any corner; worst slew 0.228 ns against 0.595, worst capacitance 16.3 fF against 64 | met | T7 | 6b25d27 |
| Tile clock slew | 150 ps | 89.7 ps at typical | met | T7 | 6b25d27 |
| DRC and LVS | clean, no waiver | clean at both levels | met | P9, T7 | 6b25d27 |
| Antennas | kit's rule | sign-off's check passed at both levels, the partition read through its abstract's antenna figures | met | P9, T7 | 6b25d27 |
| Static IR drop | 3% a rail, shared 2.0% partition and 1.0% tile | 0.141% partition, 0.093% tile | met | P9, T7 | 6b25d27 |
| Partition die area | 1,169,700 to 1,205,400 um2 | 1,187,285 um2 (892.32 by 1,330.56 um) | met | P9 | 6b25d27 |
| Tile die area | at most 6,305,800 um2 | 6,180,884 um2 (3,649.92 by 1,693.44 um) | met | T7 | 6b25d27 |
| Partition outline | about 2:3 | core aspect 1.4996 (own script) | met | P9 | 6b25d27 |
| Partition utilization | 52% (own check: within 0.2 points) | 52.26% after routing (own script) | **missed** by 0.06 points | P9 | 6b25d27 |
| Channels between partitions | at most 30 um | 20.16 um (own script) | met | T7 | 6b25d27 |
| Forwarded-clock skew at the capture flops, all four instances | 0.2 ns | 0.025 ns slow, 0.010 ns fast (own script) | met | T7 | 6b25d27 |
| Forwarded-clock insertion, all four instances | 2.7 ns | 1.405 ns slow, 0.598 ns fast (own script) | met | T7 | 6b25d27 |
| Lane data spread, all four instances | 0.4 ns | 0.064 ns slow, 0.023 ns fast (own script) | met | T7 | 6b25d27 |
| Core insertion, tile pin to any flop or SRAM | 5.1 ns | 4.186 ns slow, 1.723 ns fast (own script) | met | T7 | 6b25d27 |
| Core skew across the tile | 0.8 ns | 0.587 ns slow (own script) | met | T7 | 6b25d27 |
| Core skew inside a partition | 0.5 ns | 0.242 ns slow, 0.118 ns fast in each placed copy (own script) | met | T7 | 6b25d27 |
| Flat timing across the hierarchy, both modes | 0 ns | no violation: setup +0.027 ns slow, hold +0.059 ns fast (own script) | met | T7 | 6b25d27 |
| Scan shift through every chain | pass | 4 partition chains, 20 tile chains (own script) | met | P9, T7 | 6b25d27 |
| Four-state simulation after reset | no unknown control output | RTL, netlist and scan netlist at both levels (own script) | met | P9, T7 | 6b25d27 |
| Hand-off views against the layout | 20 ps (own tolerance) | within 4.1 ps at every corner, abstract as the layout (own script) | met | T7 | 6b25d27 |
| Pin-to-record latency | at most 10 cycles | 8 cycles (bench); 7 and 8 cycles in the four-phase runs | met | bench, T7 | 6b25d27 (bench), b8a960a (four-phase runs on the build of 6b25d27) |
| Latency spread across pins | 0 cycles | 0 in every phase set and run | met | bench, T7 | 6b25d27 (bench), b8a960a (four-phase runs on the build of 6b25d27) |
| Edges per pin per cycle | at least 1.0 | 1.0 | met | bench | 6b25d27 |
| Burst edges lost | 0 | 0 | met | bench | 6b25d27 |
| Bench coverage, lines and branches | 90% | 99.6% and 99.4% partition, 99.2% and 99.0% tile | met | P9, T7 | 6b25d27 |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30 and 19 of 20 partition; 28 of 30 (one more proved equivalent) and 19 of 20 tile | met | P9, T7 | 6b25d27 |
| Placed cells (estimate about 78,000) | informative | 87,261: 18,239 in each of four partitions and 14,305 in the top, antenna diodes included and fill aside (own script, flow report) | informative, 12% above the estimate | P9, T7 | 6b25d27 |
| Partition cells (estimate 16,000) | informative | 12,142 logic cells, 18,239 placed | informative | P9 | 6b25d27 |
| Tile own cells (estimate 14,000) | informative | 5,303 logic cells, 14,305 placed | informative | T7 | 6b25d27 |
| Power on the sustained workload, typical corner | informative | 13.64 mW a partition, 71.96 mW for the tile (typical Liberty only) | informative, estimate | P9, T7 | 6b25d27 |

## RTL freeze

The RTL is frozen at commit 2795c55, the RTL of every routed layout from P5 on. A later RTL change
needs a reason from a report, a review or a failing test, given in its commit message. The outline was
fixed at freeze from P7's routed area at 52% utilization and 2:3, and both levels are built at it from
P9 and T7 on. "Cascara-TIA tile" (RTL freeze) gives the areas.

## Known weaknesses

- The partition's utilization after routing is 52.26%, against the specification's 52% and the own
  check's 0.2 points (`make tia_channel-area`, listed in `signoff/pending`). The outline was fixed at
  freeze from P7's routed area (593,296 um2 of cells and SRAMs), and P9's cells and SRAMs take
  596,121 um2, 0.5% more. A trial on P9's database with the capacitance margin after global routing
  at 43% in place of 50% (the largest routed-over-estimated ratio of a net of 0.1 pF or more was 1.43
  in the correlation record), run P9a, routed clean at 52.19% and passed sign-off's parasitics,
  electrical and slack checks (setup +0.439 ns, hold +0.053 ns). It was not carried to a tile or a
  whole sign-off run.
- Five mutants survive. Four make a flop that is never reset (tile: `u_interval_calc.period_valid`,
  `u_channel_csr.jitter_start`; partition: `u_edge_stamper.marker_valid`,
  `u_edge_fifo.stream_enable_previous`). Every internal reset lasts across at least one `core_clk`
  edge, at which each of these flops takes its reset value through its own logic, so no port shows
  them. The fifth, `u_record_queue` slot 12's wrap compare stuck at 0, is equivalent, since the tail never
  passes 15, but the sign-off command did not prove it so.
- The sign-off command's DRC did not check density (its note). Its release runs leave out the kit's
  extra rules above 10,000 cells, which the whole runs of `make signoff` ran and passed.
- The own checks time the slow and fast corners only. The latency runs with SDF leave out what
  "Integration notes" (Pin-to-record latency) lists.

## Release

The release candidate is commit 6b25d27, the commit of the clean `make signoff` above. The commits
after it change only documents, run records, pictures and the scripts of the latency study and of the
documents' tables, none of which `make signoff` runs. On its build the sign-off command's release runs
gave:

| Level | Command | Verdict |
|---|---|---|
| `tia_channel` | `signoff run signoff/tia_channel.toml --release --out build/signoff/release_tia_channel` | SIGNOFF PASS, 30 passed |
| `tia_tile` | `signoff run signoff/tia_tile.toml --release --out build/signoff/release_tia_tile` | SIGNOFF PASS, 31 passed |

The tag `v1.0` is not set, because a release needs every own check to pass and the partition's
utilization does not (Known weaknesses). A rebuild with a smaller capacitance margin after global
routing, which the correlation record supports, is the next step. The hand-off views of this build
(`make views`) are complete and were compared with the layout (`make handoff-compare`).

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
| `make tia_tile-eco` | The tile's setup ECO on its routed database, with sign-off's extraction (flow variant `eco`, the tile's final results) |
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
