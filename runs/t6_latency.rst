Pin to record latency of T6 on P8 across forwarded clock phases
===============================================================

The requirements ask for a simulation with the four forwarded clocks at different phases that shows
identical pin-to-record latency. The tile bench's case ``latency`` runs six sets of phases on the RTL,
on the routed netlists and on the routed netlists with SDF delays at the slow and the fast corner.
The figures below come from run T6 on P8: the tile after its setup ECO (T6) with the partition of P8
in each of its four instances.

Definition
----------

Latency runs, as in "Cascara-TIA tile" (Latency), from the forwarded edge that launches word k at the
tile's lane pin to the core edge that loads the first record of word k into the partition's dispatch
register. The bench sees the dispatch register at the partition boundary, on ``tap_valid`` and
``tap_data`` of ``u_channel0`` to ``u_channel3``, and counts the core edge at the tile's ``core_clk``
pin. A latency is the number of whole core cycles from the launch to that edge, rounded up, so a
record loaded 7.03 periods after its launch counts 8 cycles. Every word carries at most one
transition, so no record waits in the record queue, and each set has 26 such words on each pin.

Each set stops the core and the lanes, moves the forwarded clocks to its phases, and restarts them.
The bench then sets ``RELEASE_COUNT`` by the release rule as "Integration notes" (Time base and
release count) describes, with the time base started five core edges before the launch of the
marked word. For the RTL and the netlist without delays the clock insertion is zero. For the SDF runs
the rule takes the slow corner's clock arrivals from OpenSTA on both routed levels: the core clock
reaches the earliest read register at 3.300 ns after the tile pin (1.570 ns trunk and 1.730 ns in the
partition), and the forwarded clock reaches the latest FIFO entry at 1.302 ns. Both SDF runs use these
slow corner values, as the rule prescribes. The bench checks on every set that the four pins load each
word's record at the same core edge, that the latency is the same for every word, that it is at most
10 cycles, and that the record is loaded four edges after the first read, as the latency table gives.

Phase sets
----------

Phases are the forwarded clock's rising edge after the core edge at the tile pins. Sets 2 and 3 place
lane 2, the latest, 50 ps before and 50 ps after the phase at which its FIFO write plus 4.7 ns meets a
core edge at the read register. That boundary lies at 2.818 ns without clock insertion and at
4.816 ns with the slow corner's insertion, so these two sets have other phases in the SDF runs.

.. list-table::
   :header-rows: 1

   * - Set
     - Kind
     - Phases of lanes 0 to 3 (ns)
     - Latest lane
     - ``RELEASE_COUNT``
   * - 0
     - spread over the period
     - 0.250, 7.300, 2.600, 4.950
     - 1
     - 5
   * - 1
     - spread over the period
     - 1.000, 2.900, 4.800, 6.700
     - 3
     - 5
   * - 2
     - write 50 ps before the rule's edge
     - 0.318, 1.118, 2.768, 1.918 (SDF: 2.316, 3.116, 4.766, 3.916)
     - 2
     - 4
   * - 3
     - write 50 ps after the rule's edge
     - 0.318, 1.118, 2.868, 1.918 (SDF: 2.316, 3.116, 4.866, 3.916)
     - 2
     - 5
   * - 4
     - latest lane 3
     - 0.900, 1.700, 2.400, 6.900
     - 3
     - 5
   * - 5
     - latest lane 0
     - 6.900, 1.700, 2.400, 0.900
     - 0
     - 5

Results
-------

Latency in core cycles, by set and pin, with the spread across the four pins. The table is written by
``make tia_tile-latency-table``.

.. list-table::
   :header-rows: 1

   * - Set
     - Pin
     - Phase (ns)
     - RTL
     - Netlist
     - SDF slow
     - SDF fast
   * - 0 (spread)
     - 0
     - 0.250
     - 8
     - 8
     - 8
     - 8
   * -
     - 1
     - 7.300
     - 8
     - 8
     - 8
     - 8
   * -
     - 2
     - 2.600
     - 8
     - 8
     - 8
     - 8
   * -
     - 3
     - 4.950
     - 8
     - 8
     - 8
     - 8
   * -
     - spread
     -
     - 0
     - 0
     - 0
     - 0
   * - 1 (spread)
     - 0
     - 1.000
     - 8
     - 8
     - 8
     - 8
   * -
     - 1
     - 2.900
     - 8
     - 8
     - 8
     - 8
   * -
     - 2
     - 4.800
     - 8
     - 8
     - 8
     - 8
   * -
     - 3
     - 6.700
     - 8
     - 8
     - 8
     - 8
   * -
     - spread
     -
     - 0
     - 0
     - 0
     - 0
   * - 2 (before_edge)
     - 0
     - 0.318
     - 7
     - 7
     - 7 (at 2.316 ns)
     - 7 (at 2.316 ns)
   * -
     - 1
     - 1.118
     - 7
     - 7
     - 7 (at 3.116 ns)
     - 7 (at 3.116 ns)
   * -
     - 2
     - 2.768
     - 7
     - 7
     - 7 (at 4.766 ns)
     - 7 (at 4.766 ns)
   * -
     - 3
     - 1.918
     - 7
     - 7
     - 7 (at 3.916 ns)
     - 7 (at 3.916 ns)
   * -
     - spread
     -
     - 0
     - 0
     - 0
     - 0
   * - 3 (after_edge)
     - 0
     - 0.318
     - 8
     - 8
     - 8 (at 2.316 ns)
     - 8 (at 2.316 ns)
   * -
     - 1
     - 1.118
     - 8
     - 8
     - 8 (at 3.116 ns)
     - 8 (at 3.116 ns)
   * -
     - 2
     - 2.868
     - 8
     - 8
     - 8 (at 4.866 ns)
     - 8 (at 4.866 ns)
   * -
     - 3
     - 1.918
     - 8
     - 8
     - 8 (at 3.916 ns)
     - 8 (at 3.916 ns)
   * -
     - spread
     -
     - 0
     - 0
     - 0
     - 0
   * - 4 (latest_lane)
     - 0
     - 0.900
     - 8
     - 8
     - 8
     - 8
   * -
     - 1
     - 1.700
     - 8
     - 8
     - 8
     - 8
   * -
     - 2
     - 2.400
     - 8
     - 8
     - 8
     - 8
   * -
     - 3
     - 6.900
     - 8
     - 8
     - 8
     - 8
   * -
     - spread
     -
     - 0
     - 0
     - 0
     - 0
   * - 5 (latest_lane)
     - 0
     - 6.900
     - 8
     - 8
     - 8
     - 8
   * -
     - 1
     - 1.700
     - 8
     - 8
     - 8
     - 8
   * -
     - 2
     - 2.400
     - 8
     - 8
     - 8
     - 8
   * -
     - 3
     - 0.900
     - 8
     - 8
     - 8
     - 8
   * -
     - spread
     -
     - 0
     - 0
     - 0
     - 0

The latency is 8 cycles in every set but set 2, whose read comes one edge earlier by the rule, and
7 cycles there, on every pin and in every run. The first record of a word reaches the dispatch register
between 6.63 and 7.62 periods after the latest lane's launch in the RTL, and at most 7.97 periods after
the earliest lane's, inside the 8.63 that the latency table allows. In the SDF runs the rule's
boundary lies at 4.816 ns, so the latest lane of sets 2 and 3 launches later in the period, and with the
same read edges as in the RTL their records load 6.37 and 7.35 periods after that launch. In the SDF runs the tap changes 4.92 to 4.96 ns after the core edge at the tile pin at
slow and 1.98 to 2.01 ns at fast.

What the SDF runs annotate
--------------------------

Each level's SDF comes from OpenSTA on its routed database and its extracted parasitics, with the
capacitance scaled by 1.12 at slow and 0.88 at fast as sign-off scales it. Icarus annotates the tile's
SDF on the top and the partition's on each of ``u_channel0`` to ``u_channel3``.

.. list-table::
   :header-rows: 1

   * - Item
     - Annotated
   * - Delays of the standard cells, clock trees included, both levels
     - yes, 15,614 cells in each partition and 11,739 in the top, nominal (the constraints' 5% derates
       are not applied), rounded to 10 ps by the cell models
   * - Partition-internal clock latency
     - yes, through the partition's own SDF in each instance
   * - Wire delays (INTERCONNECT)
     - only wires of 10 ps or more: in the partition 2,994 of 38,773 at slow and 2,612 at fast, in the
       top 3,206 of 26,704 at slow and 2,973 at fast (the longest left out 9 ps)
   * - Wires to antenna diodes
     - no, the diodes are not in the netlists. Each run's annotation errors (994 wires at slow, 940 at
       fast, three messages each) all name such a wire.
   * - SRAM delays
     - no, the SDF's clock to output of 5.2 to 5.5 ns at slow is not read. These runs compiled the
       SRAM model with ``FUNCTIONAL``, whose branch has no clock-to-output delay at all; its 1.0 ns
       lies in the other branch (T7 latency record).
   * - Timing checks (setup, hold, width, recovery)
     - no, Icarus runs none, so a violation would not show as an X
   * - Conditional paths (COND)
     - no, Icarus reads none; each arc takes its unconditional IOPATH
   * - Specify paths with ``ifnone`` on an edge-sensitive path (68 in the cell models)
     - no, Icarus drops them; the other paths of the same arc take the SDF value

Runs and run times
------------------

Run on the layouts of T6 on P8, with three threads at most.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Time
   * - ``make tia_tile-latency-rtl``
     - the case on the RTL in Icarus
     - 18 s
   * - ``make tia_tile-latency-netlist``
     - the case on both routed netlists without delays, flop outputs delayed by 0.1 ns
     - 37 s
   * - ``make tia_tile-latency-sdf``
     - SDF of both levels at both corners (``tia_tile-latency-sdf-files``), then the case at slow and at
       fast
     - 1,136 s (SDF 62 s, slow 506 s, fast 568 s)

The targets take the standard build paths and accept ``LATENCY_TILE_RESULTS``,
``LATENCY_CHANNEL_RESULTS`` and ``LATENCY_VIEWS`` in their place, and ``LATENCY_SETS`` (a hexadecimal
mask) to run fewer sets. The SDF files are written to ``build/latency/sdf/``.

Not run
-------

The typical corner was not simulated. The SDF runs check no timing, since Icarus runs no timing
checks, and they take the SRAMs' model delay in place of the SRAMs' SDF. The release rule's insertion
comes from static timing with the wire delays, while the simulation leaves out the wires under 10 ps.
The case drives the same words on all four pins.
