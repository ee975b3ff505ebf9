P5: partition rebuilt with the datapath left in place
=====================================================

P5 rebuilt the partition from an empty build folder after two changes to P4's flow. The step that
moved the main datapath south of the SRAM strips after global placement was taken out, since a
comparison run with and without it reached global route within 0.06 ns (−0.06 and −0.05 ns) and the
wire was 3% shorter without it (1,286,272 against 1,320,530 um). Each scan chain now ends on a flop
with an asynchronous reset, so ``scan_out`` is known after reset. Detailed routing ended with no
violation, and the flow's final report read −0.12 ns on one reset recovery path.

The sign-off command passed 26 checks, DRC, LVS, IR drop, equivalence, crossings and the clock
slew among them, and the SRAM output capacitance of P4 was gone. Three items stayed open:

::

  OPEN  slack       setup/func/slow_1p08V_125C: -0.5944 ns, u_interval_calc/period[16]$_DFF_P_/Q
                    to u_interval_calc/jitter_offset[16]$_DFF_P_/D; 35 of 4758 endpoints miss
  OPEN  electrical  slew/func/slow_1p08V_125C: 4 pins over; worst
                    u_interval_calc/jitter_offset[12]$_DFF_P_/D 3.018 ns (at most 2.507)
  OPEN  record      no runs/signoff.csv yet

The failing path is a plain 31-bit subtraction between two registers of ``u_interval_calc``, but it
carried 262 fF on the X1 flop's output and 256, 231 and 185 fF on three further nets. The
placement showed why: global placement had put 465 of the module's 1,412 cells into the histogram
channel (y 1,000 to 1,150 um) and the rest south of the edge FIFO strip (y 500 to 700 um), so the
module's own nets ran round two SRAM strips through a side column. The flow's own extraction gave the
same net 217 fF, so its repair saw the path just passing.

The project's own checks passed on this layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Limit
   * - Forwarded clock capture skew
     - 0.013 ns
     - 0.007 ns
     - 0.2 ns
   * - Forwarded clock insertion (capture flops, whole tree)
     - 0.781, 1.221 ns
     - 0.332, 0.538 ns
     - 2.7 ns
   * - Lane data spread
     - 0.053 ns
     - 0.022 ns
     - 0.4 ns
   * - Core clock insertion inside the partition
     - 1.926 ns
     - 0.937 ns
     - 2.7 ns
   * - Core clock skew inside the partition
     - 0.286 ns
     - 0.173 ns
     - 0.5 ns

Utilization was 54.71% (303,696 um2 of cells and 288,800 um2 of SRAM in an 850.08 by 1,273.86 um
core, aspect 1.4985). The scan shift simulation passed on all four chains, and the four-state
simulation passed on the RTL, the synthesized netlist and the scan netlist.

Fix for the next run: the cells of ``u_interval_calc`` that global placement puts north of the edge
FIFO strip return to the top rows of the main region, and repair keeps 0.2 ns of setup margin.
