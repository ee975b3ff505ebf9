T3: tile on the routed partition's views
========================================

T3 built ``tia_tile`` from an empty build folder on the views of the routed partition P5 (abstract,
and Liberty at slow, typical and fast, each written in a session of its own). The trunk reached the
four partition pins at 1.583 to 1.585 ns at slow on placement estimates, and the top's own sinks
were delayed into the partitions' register latency (top 3.408 to 3.608 ns, partition registers 3.075
to 3.363 ns). Global routing had no overflow. Detailed routing ended with no violation, and the
flow's final report read +0.50 ns of setup slack.

The dont-touch trunk and port cells are now connected to the grid before they are kept, and the
clock step stops on any open supply pin (it reported 863 kept cells and no open pin). This cleared
P4's grid and IR items. Equivalence and the RTL comparison passed with the inserted scan ports
declared. Setup and hold met in both modes at every corner (+0.317 ns setup at slow, +0.076 ns hold
at fast), the static drop was 0.17%, and the kit's DRC deck found nothing (it ran 2 hours 44 minutes,
with the partitions, clean in P5's own run, and the SRAMs as black boxes).

Sign-off failed only on rows of the pending list that no longer fail, and stayed open on the record,
on ``levels`` (no PASS of the partition) and on two items:

::

  OPEN  clocks      slew/func/typ_1p20V_25C: 315.53 ps (at most 150),
                    u_time_base/partition_count[95]$_DFF_P_/CLK; 118 of 1986 pins over
  OPEN  electrical  slew/func/slow_1p08V_125C: 9 pins over; worst
                    antenna_u_channel3_test_mode/A 3.254 ns (at most 2.507)
                    capacitance/func/slow_1p08V_125C: 5 pins over; worst place4855/X 330.3 fF

Every clock pin over the limit hung on one of 15 balance buffers (``sg13g2_buf_2``), each driving
eight flops. The balance step ran after the sharpening step, so no sink behind a balance buffer was
sharpened. The electrical misses are long nets, the ``test_mode`` net to the four partitions among
them, that the flow's repair left with 20% of slew margin and 30% of capacitance margin.

The project's own scripts on this tile:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - Core insertion, tile pin to any flop or SRAM (slow)
     - 3.577 ns
     - 5.1 ns
   * - Core skew across the tile (slow)
     - 0.359 ns
     - 0.8 ns
   * - Core skew inside each partition (slow)
     - 0.286 ns
     - 0.5 ns
   * - Core clock at the partition pins (slow)
     - 1.644 to 1.653 ns
     - 2.0 ns
   * - Lane capture skew, all four instances (slow, fast)
     - 0.013, 0.007 ns
     - 0.2 ns
   * - Lane insertion, whole tree (slow, fast)
     - 1.357, 0.595 ns
     - 2.7 ns
   * - Lane data spread, worst instance (slow, fast)
     - 0.068, 0.028 ns
     - 0.4 ns
   * - Flat setup, inside the partitions (func, slow)
     - −0.118 ns, 4 endpoints (P5's interval calculation)
     - 0 ns
   * - Flat setup and hold elsewhere, both modes, both corners
     - met
     - 0 ns
   * - Scan shift, 20 chains
     - pass
     -
   * - Four-state simulation (RTL, synthesized and scan netlists)
     - pass
     -

Fix for the next run: balance buffers are ``sg13g2_buf_4``, sinks are sharpened again behind them, and
the tile's repair keeps 40% of slew and capacitance margin.
