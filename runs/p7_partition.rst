P7: interval calculation returned into rows around its other cells
==================================================================

P7 moved the 484 cells of ``u_interval_calc`` that global placement had put north of the edge FIFO
strip into 24 rows from y 555.66 um, centred on the mean height of the module's other cells, and kept
0.2 ns of setup margin in repair. Global routing read +0.219 ns at slow with 1,293,753 um of wire
(P5: 1,286,272 um). Detailed routing ended with no violation, as P5's had, where P6a's stacking at the
strip's pin edge had stalled. The flow's final report read +0.49 ns.

The sign-off command's timing, clock and electrical checks on this layout:

::

  PASS  slack       setup +0.250 ns at slow, hold +0.059 ns at fast, shift +18.14 / +0.059 ns
  PASS  clocks      13 of 13 items, clock slew 97.75 ps at typical
  OPEN  electrical  capacitance/func/slow_1p08V_125C: 1 pins over;
                    u_channel_csr/period_config[26]$_DFF_PN0_/Q 313 fF (at most 300)

.. list-table::
   :header-rows: 1

   * - Figure
     - P5
     - P7
   * - Setup at slow (sign-off)
     - −0.594 ns, 35 endpoints
     - +0.250 ns
   * - Hold at fast (sign-off)
     - +0.078 ns
     - +0.059 ns
   * - Slew misses
     - 4 (3.018 ns)
     - 0
   * - Capacitance misses
     - 0
     - 1 (313 fF)
   * - Core skew inside the partition, slow (own script)
     - 0.286 ns
     - 0.282 ns
   * - Lane capture skew and data spread, slow (own script)
     - 0.013, 0.053 ns
     - 0.014, 0.038 ns
   * - Utilization (own script)
     - 54.71%
     - 54.79%

The one capacitance miss is a configuration register in the histogram channel whose output now
crosses the strips to the interval calculation. The flow's repair left it unbuffered, since its own
extraction read it under the 30% margin. The scan shift simulation passed on all four chains and the
four-state simulation on the RTL, synthesized and scan netlists.

The whole sign-off run of P7 then ended ``SIGNOFF OPEN tia_channel``: 28 checks passed, DRC, LVS, IR
drop, equivalence, crossings, gate-level simulation and mutants among them, and only the capacitance
miss above stays open, on the pending list. Its figures are recorded in ``runs/signoff.csv``.
