r10: clock tree sized by load
=============================

Release 1.0 spends 44.69 mW at the workload (r09). Its power breakdown
(``runs/r09_power.txt``, from ``scripts/power_breakdown.py``) puts 13.8 mW
in the flops' clock pins, 10.6 mW in the 1,095 cells of the clock trees and
8.3 mW in the logic of the units. The core tree was built from
``sg13g2_buf_8`` and ``sg13g2_buf_16`` only: 818 leaf buffers of the
smaller size drove about 23 fF each, and drew 4.9 uW of internal power each,
more than the load they switched.

The tree stage now gives the builder all four buffer strengths and a slew aim
of 0.18 ns at the slow corner, so that each cell is sized by its load. The
aim keeps register clock pins near 0.12 ns at the typical corner, against
sign-off's 0.15 ns. Nothing else changed, and the placement is r09's.

The first global route of the new tree left one Metal2 edge one track over
its adjusted capacity, at (864, 1008) um in the gcell row across the spine's
upper pin edge, where four nets reach the pins of snapshot macro 1. The
router's report said every such edge still had free tracks. More rounds of
the router (100 in place of its early end) left the same edge. Metal2 now
keeps 35% of its tracks for pin access instead of 40%, and the route has no
overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (release 1.0)
     - r10
   * - sign-off power (mW), ``--only power``
     - 44.689
     - 41.326
   * - tree cells
     - 1,095 (818 buf_8, 168 buf_16)
     - 1,121 (496 buf_2, 149 buf_4, 236 buf_8, 130 buf_16)
   * - tree power (mW)
     - 10.633
     - 7.573
   * - core insertion, slow / fast (ns), own report
     - 1.868 / 0.836
     - 1.794 / 0.777
   * - core skew, slow / fast (ns), own report
     - 0.210 / 0.109
     - 0.276 / 0.114
   * - setup WNS, slow, maximum RC (ns), flow
     - +0.154
     - +0.142
   * - hold WNS, fast, functional / shift (ns), flow
     - +0.101 / +0.060
     - +0.102 / +0.087
   * - global-route overflow
     - 0
     - 0

The breakdown of this run is ``runs/r10_power.txt``. The tree saved 3.06 mW
and the rest moved by under 0.3 mW. Skew rose by 0.07 ns at the slow corner,
well inside the 0.6 ns target. DRC, LVS and the other sign-off checks were
not run on this layout.
