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

The pictures show each level after routing (T6 and P8): the tile's four partitions in a row under the
north strip with the two skew SRAMs and the core clock trunk, and one partition with its three SRAM
strips against the north edge and the lane group on the south edge.

The partition is **signed off**: P8, built by `make signoff` in a clean clone with an empty build
folder, ended `SIGNOFF PASS tia_channel` (28 checks passed; setup +0.230 ns, hold +0.045 ns), and the
project's own checks on it passed. The tile: T6, built on P8's views with a 160 um logic band under the
SRAMs and a setup ECO on its routed database, is **signed off**: its whole run ended
`SIGNOFF PASS tia_tile` (29 checks passed; setup +0.033 ns, hold +0.0997 ns, DRC and LVS clean), and
the project's own checks on it passed. `signoff/pending` is empty. T6's sign-off run was made in the checkout at commit 062f51b, whose flow, constraints and sign-off
configuration equal HEAD's; the tile bench gained its kept-bin check after it. `make signoff` in a clean clone of
commit 16909ee rebuilt both levels to the same layouts (identical netlists and DEFs, identical GDS
geometry) and its partition run passed again; its tile run was still in DRC when this was written.
The known weaknesses are listed below the targets.

## RTL freeze

The RTL is frozen at commit 2795c55, the RTL that P5, P7, P8 and T3 to T6 were built from. A later RTL change
needs a reason from a report, a review or a failing test. From P7's routed cell area (304,496 um2 of
cells and 288,800 um2 of SRAM), 52% utilization gives a partition core of 872.14 by 1,308.22 um, and a
tile die of about 3,650 by 1,694 um with those partitions. The built partition core is 850.08 by
1,273.86 um (54.79%, aspect 1.4985) and the built tile die 3,561.60 by 1,659.42 um (T6). The
specification's RTL freeze section gives the areas.

## Targets and results

Each figure names the run that made it (`runs/runs.rst`). P5, P7, P8, T3 and T6 used the RTL of commit 2795c55. Their
figures come from the sign-off command on extracted parasitics unless the row names the project's own
script, which reads the flow's extraction.

| Target | Limit | Result | Run |
|---|---|---|---|
| Partition setup, slow corner | 0 ns | +0.230 ns (P5: −0.594 ns) | P8 |
| Partition hold, fast corner | 0 ns | +0.045 ns | P8 |
| Partition shift mode | 0 ns | setup +18.18 ns, hold +0.045 ns | P8 |
| Partition slew, capacitance, fanout | Liberty | met; worst 272.4 fF against 300 (P7: 313 fF) | P8 |
| Partition clock slew | 150 ps | 106.55 ps | P8 |
| Tile setup and hold, both modes, every corner | 0 ns | setup +0.033 ns slow (−0.358 ns before the ECO), hold +0.0997 ns fast | T6 |
| Tile clock slew | 150 ps | 93.8 ps at typical (T3: 315.5 ps) | T6 |
| Tile slew and capacitance | Liberty | met, no pin over at any corner (T3: 9 slew and 5 capacitance misses) | T6 |
| DRC and LVS | clean | clean at both levels | P8, T6 |
| Static IR drop | 2.0% partition, 1.0% tile | 0.10% partition, 0.102% tile | P8, T6 |
| Partition cells (estimate 16,000) | informative | 12,142 logic cells, 18,329 placed, `TRANSITIONS` = 3 | P8 |
| Tile own cells (estimate 14,000) | informative | 5,319 logic cells, 14,960 placed | T6 |
| Partition utilization | 52% | 54.99% after routing (own script) | P8 |
| Partition outline | 2:3 | core aspect 1.4985 (own script) | P8 |
| Channels between partitions | at most 30 um | 20.16 um (own script) | T6 |
| Forwarded clock skew at the capture flops, all four instances | 0.2 ns | 0.017 ns slow, 0.009 ns fast (own script) | T6 |
| Forwarded clock insertion, all four instances | 2.7 ns | 1.340 ns slow, 0.597 ns fast (own script) | T6 |
| Lane data spread, all four instances | 0.4 ns | at most 0.053 ns slow, 0.022 ns fast (own script) | T6 |
| Core insertion, tile pin to any flop or SRAM | 5.1 ns | 3.786 ns slow (own script) | T6 |
| Core skew across the tile | 0.8 ns | 0.569 ns slow (own script) | T6 |
| Core skew inside a partition | 0.5 ns | 0.285 ns slow, 0.174 ns fast (own script); 0.285 ns slow in each placed copy | P8, T6 |
| Core clock to the partition pins | 2.0 ns | 1.587 to 1.622 ns slow (own script) | T6 |
| Flat timing across the hierarchy | 0 ns | register paths met in both modes at both corners: setup +0.218 ns slow, hold +0.034 ns fast (own script, flow's extraction) | T6 |
| Scan shift through every chain | pass | 4 partition chains, 20 tile chains pass (own script) | P8, T6 |
| Four-state simulation after reset | no unknown control output | RTL, synthesized and scan netlists pass at both levels (own script) | P8, T6 |
| Pin to record latency | at most 10 cycles | 8 cycles | bench |
| Edges per pin per cycle | at least 1.0 | 1.0 | bench |
| Burst edges lost | 0 | 0 | bench |
| Latency spread across pins | 0 cycles | 0 | bench |
| Bench coverage, lines and branches | 90% | 99.6% and 99.4% partition, 99.2% and 99.0% tile | bench |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30 and 19 of 20 at both levels (T6's sign-off run, on the bench before its kept-bin check, read 26 of 30 at the tile) | bench |

The bench rows come from `make test` and the sign-off command's bench, coverage and mutant checks. The
power figures (13.6 mW a partition in P8, 74.2 mW for the tile in T6, on the sustained workload) rest on
the sign-off command's power check.

Known weaknesses:

- Six mutants survive. Four make a flop that is never reset (tile: `u_interval_calc.period_valid`,
  `u_channel_csr.jitter_start`; partition: `u_edge_stamper.marker_valid`,
  `u_edge_fifo.stream_enable_previous`). Every internal reset lasts across at least one `core_clk` edge,
  at which each of these flops takes its reset value through its own logic, so no port shows them. For
  the two partition mutants, the partition's reset case with the core reset cut to one edge matched the
  good design exactly. One is equivalent
  (`u_record_queue` slot 12's wrap compare, since the tail never passes 15). One needs a jitter bin with
  its low 26 bits set but not saturated, about 67 million hits from a cleared bin.
- `make tia_tile-flat` reads six shift-mode output paths (`reg_rdata`) at the fast corner up to 0.010 ns
  short of their SDC hold budget. It does not judge port paths, whose budgets sign-off times at the tile,
  where every hold item passed.
- The partition's abstract carries no antenna values, so sign-off's antenna check does not see the
  nets into the partitions. A stricter copy of the kit's antenna deck (a driver that only a higher
  metal joins does not protect the gate), run once by hand on T6's GDS and not part of `make`, flagged
  six gates against the limit of 200: four `sg13g2_dlygate4sd3_1` hold cells in the top on partitions'
  `csr_rdata` outputs at ratios of 376 to 385, and two partition inputs at 200.5 and 269.8. The hold
  cells were added by the repair after global routing, after the flow had placed diodes beside the gates
  that the partitions drive, so they have none. This is open.

## Using the repository

You need the installed tools below on `PATH`, the IHP SG13G2 kit in `$PDK_ROOT` and
OpenROAD-flow-scripts in `$FLOW_HOME`:

- `signoff`, the project's sign-off command,
- Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.

| Command | What it does |
|---|---|
| `make test` | What CI runs: lock, benches with coverage and mutants, partition flow through placement, floorplan check, early sign-off at both levels |
| `make tia_channel-gds`, `make tia_tile-gds` | Each level to GDS |
| `make tia_tile-eco` | The tile's setup ECO on its routed database, with sign-off's extraction (flow variant `eco`, the tile's final results) |
| `make pictures` | The layout pictures in `runs/pictures/` |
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
