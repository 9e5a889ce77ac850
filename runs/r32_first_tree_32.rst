r32: first clock trees of havel_trk32
=====================================

The trees were built on the placement of r31 (``10568d9``, the same flow
and settings as release 1.5) and checked with the project's own clock and
lane capture reports before the outline was frozen. The core tree enters at
``clk_core`` in the north slot (132.3 um between the north row and the
keep-out) and feeds three taps placed by the tree stage: north (344 sinks),
the east corridor (993) and south (742). The tree builder inserted 1,589
buffers for 7,004 sinks.

First tree, after the repair that follows it (``3_2_repair_clocks.rpt``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ns)
     - Skew or spread (ns)
     - Target
   * - clk_core
     - slow
     - 2.056
     - 0.180
     - 2.7 and 0.6
   * - clk_core
     - fast
     - 1.101
     - 0.147
     - 
   * - clk_lane_i
     - slow
     - 0.947
     - 0.029
     - 2.7 and 0.5
   * - clk_lane_q
     - slow
     - 0.884
     - 0.065
     - 2.7 and 0.5
   * - clk_host
     - slow
     - 0.419
     - 0.003
     - 

The final layout's own reports (``final_clocks.rpt``, lane capture at both
corners, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - clk_core insertion, skew (ns)
     - 2.018, 0.283
     - 0.895, 0.144
   * - Lane I insertion, spread, worst capture margin (ns)
     - 0.973, 0.005, 0.960
     - 0.369, 0.005, 1.256
   * - Lane Q insertion, spread, worst capture margin (ns)
     - 0.857, 0.009, 1.012
     - 0.349, 0.002, 1.272

Every tree target holds with margin: the core tree's insertion is 0.64 ns
under its bound although the die is 1.81 mm high, and each lane's capture
flops sit within 9 ps of each other with setup and hold met inside the
window. Timing after the tree, with the budgets moved to the tree, missed
setup by 1.03 ns at the slow corner before repair and met it by 0.32 ns
after it, with hold at +0.10 ns at the fast corner.
