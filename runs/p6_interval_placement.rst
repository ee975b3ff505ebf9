P6: keeping the interval calculation together
=============================================

P5 lost 0.594 ns of setup inside ``u_interval_calc`` because global placement split the module
between the main region and the histogram channel. Three ways of keeping it together were tried on
the same netlist, each from an empty build folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome
   * - P6a
     - Cells north of the edge FIFO strip moved after global placement into the 12 rows right below the
       strip, and 0.2 ns of setup margin in repair
     - +0.194 ns at global route; detailed routing stalled at 322 violations (174 Metal2 shorts, 87
       Metal2 spacing) after seven iterations, at the edge FIFO's pin edge
   * - P6b
     - Module left split, 0.4 ns of setup margin in repair
     - +0.415 ns at global route and −0.44 ns at the flow's final report; sign-off −0.939 ns
       (``u_channel_csr/period_config[0]`` to ``u_interval_calc/period_result[3]``, 9 endpoints) and
       13 slew misses, so margin alone does not serve
   * - region trial
     - Module bound to an inclusive region over the main region before global placement
     - ``GPL-0301`` (utilization 145.9%): global placement keeps every other cell out of an inclusive
       region. With the whole main datapath bound instead, detailed placement failed on 286 repair
       buffers inside the region (``DPL-0036``), so a region would need every later stage to add its
       new cells to the group.

The flow now moves the returning cells into 24 rows centred on the mean height of the module's other
cells (P7), away from the SRAM pin edge.
