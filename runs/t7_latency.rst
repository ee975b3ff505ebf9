T7 latency runs: the SRAM model's branch
========================================

The four-phase latency case ran on T7 with P9 in each instance, from the build of ``make signoff`` in a
clean clone of 6b25d27 (``make tia_tile-latency-rtl``, ``-netlist`` and ``-sdf``). The RTL and the
zero-delay netlist passed all six phase sets with 7 and 8 cycles and no spread. The SDF run at slow
gave the same latencies but failed on the records themselves:

::

  LATENCY set=0 kind=spread spread=0 words=26 verdict=PASS
  BENCH FAIL at 1018.472 ns: pin 0 item 0: 000101fc, expected 000100dd (count 000101, expected 000100: 1 words apart)
  BENCH FAIL: run latency, 1176 errors
  latency sdf_slow: FAIL (0 of 6 sets failed, ... 670 s)

Cause
-----

Every compile defined ``FUNCTIONAL``. In the SRAM's Verilog model that define selects a behavioural
branch without any clock-to-output delay, while the model's 1.0 ns lies in its specify branch. In T7
the edge FIFO's read-data registers (``u_edge_fifo/memory_data``) are clocked 78 to 105 ps after the
macro's ``B_CLK`` in the slow SDF (19 to 28 ps at fast), so with read data at zero delay each register
took the word read at the same edge. A dump of set 0 on pin 0 showed ``B_DOUT`` change to word 1 at
``B_CLK`` of edge 131 (3.378 ns after the tile pin's edge) and ``memory_data`` capture it at 3.458 ns.
Word 0's record was missing and each later item came one early, 196 errors in each of the six sets.
The time base, the ``tb_sync`` capture (edge 115 in both the RTL and the SDF run) and the read release
(edge 124, ``read_count`` 0x100) matched the RTL edge for edge. The layout is not at fault: the
macro's clock-to-output is 5.2 to 5.5 ns at slow in its Liberty view, and sign-off times it.

Fix
---

``scripts/latency_sim.tcl`` leaves ``FUNCTIONAL`` undefined in the SDF runs, so that the SRAM model
takes its specify branch with 1.0 ns from clock to read data. The RTL and netlist runs keep it.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - RTL
     - pass, 7 and 8 cycles, 10 s
     - pass, same table, 16 s
   * - Netlist, zero delay
     - pass, 7 and 8 cycles
     - pass, same table, 32 s
   * - SDF slow
     - 7 and 8 cycles, spread 0, 1,176 record errors
     - pass, same latencies, 578 s
   * - SDF fast
     - not reached (a probe of set 0 with the old script failed the same way)
     - pass, same latencies, 532 s

The table is in "Integration notes" (Pin-to-record latency).

Not run or not checked
----------------------

The SRAM model's 1.0 ns stands in for the macro's real clock-to-output. The bench samples the stream at
the falling edge plus the core insertion, 7.30 ns after the edge at the tile pin, while the tile's
3.4 ns output budget guarantees the outputs only by about 7.66 ns; every run passed with it. The T6
runs (T6 latency record) compiled the SRAM model the same way and passed, which was not traced
further, since no T6 build remains. What the SDF annotation leaves out is listed in "Integration
notes".
