r44: release 2.1 layout of havel_trk32 and its recording sign-off
==================================================================

The derivative's layout of release 2.1 was built in a clean clone of
``c5d4aa8`` with ``make signoff-layout-havel_trk32`` (layout, views,
read-back, feed points, reports, spare report, four-state reset and scan
shift), and the 24-tap block beside it with ``make DESIGN=havel_trk place
route-final frozen-1-5``, which held its final DEF at release 1.5's checksum
(``8a3ec7a4...``). With ``tb/pending`` emptied (``bde5b6a``), ``make
DESIGN=havel_trk32 signoff-record`` signed the layout off and wrote its
figures into ``runs/signoff.csv`` (69 minutes)::

    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=40.734 period_ns=8.0128 setup_slack_ns=0.20739 hold_slack_ns=0.09174 ...
    SIGNOFF PASS havel_trk32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The final DEF's sha256 is ``017cbc68be4fce1b...``, the same as that of the
candidate C1c50 with the plan of 75 um in r42, whose spare settings differed
only in the count of islands, which the flow does not read.

Power
-----

.. list-table:: Sign-off's power at the workload by class (mW)
   :header-rows: 1

   * - Class
     - Release 2.0 (r36)
     - Release 2.1 (r44)
   * - flop clock pins
     - 13.21
     - 13.21
   * - flop data
     - 7.95
     - 7.92
   * - combinational
     - 9.02
     - 9.00
   * - clock gates
     - 0.61
     - 0.61
   * - clock tree
     - 7.94
     - 7.44
   * - buffers outside the units
     - 7.23
     - 2.38
   * - macros
     - 0.18
     - 0.18
   * - total
     - 46.15
     - 40.73

.. list-table:: By unit (mW)
   :header-rows: 1

   * - Unit
     - Release 2.0 (r36)
     - Release 2.1 (r44)
   * - correlator
     - 9.49
     - 9.08
   * - resampler
     - 7.48
     - 7.37
   * - rotator
     - 5.76
     - 5.93
   * - shared tree
     - 4.30
     - 3.97
   * - buffers outside the units
     - 7.23
     - 2.38
   * - lanes I and Q
     - 
     - 2.56, 2.48
   * - lane reader, snapshot memory, combiner, tracker, sequencer,
       registers, phase memory
     - each under 2.5
     - 1.40, 1.12, 0.80, 0.52, 0.42, 0.36, 0.11

.. list-table:: Chip bus, registers and every buffer after them (``make power-groups``)
   :header-rows: 1

   * - Figure
     - Release 2.0 (r40)
     - Release 2.1 (r44)
   * - buffers
     - 599
     - 164 (4 for hold)
   * - wire
     - 645.1 mm
     - 63.2 mm
   * - registers and buffers
     - 6.34 mW
     - 1.86 mW
   * - buffers, switching
     - 4.18 mW
     - 0.42 mW

The outside class fell by 4.85 mW, 4.48 mW of it on the chip bus. The snapshot
writes now run 431 mm of buffered wire (140 mm in release 2.0) and draw
0.05 mW, as planned. The tree lost 0.50 mW with the tap groups together.
The flow's own report (r41's method) reads 34.17, 33.68 and 33.92 mW after
the tree, at global route and after routing, against 37.21, 37.88 and 39.33
mW on release 2.0's layout: 5.4 mW down at the final stage, against
sign-off's 5.42 mW.

Timing
------

.. list-table:: Worst slack by class (ns)
   :header-rows: 1

   * - Class
     - Sign-off (r44)
     - Flow's final stage
   * - clk_core setup, slow
     - +0.207 (correlator's word select for macro 6 into its data flops)
     - +0.124 (the same class, macro 7)
   * - recovery, slow
     - +0.925 (core reset synchronizer to macro 6's read enable)
     - +0.88
   * - lanes setup, slow
     - +1.43 (I), +1.46 (Q)
     - +1.36, +1.34
   * - clk_host setup, slow
     - +12.42
     - +12.40
   * - hold, functional, fast
     - +0.109
     - +0.098
   * - hold, shift, fast
     - +0.092
     - +0.078
   * - shift setup, slow
     - +6.433
     - +6.377

The flow's figures are positive at both corners, with the kit's newer
Liberty and its scaled resistance. The views' read-back matched all six
figures within 0.3 ps.

Clocks, lanes and size
----------------------

.. list-table:: Own clock report, final layout (ns)
   :header-rows: 1

   * - Clock
     - Insertion slow, fast
     - Skew slow, fast
   * - clk_core
     - 1.808, 0.792
     - 0.307, 0.136
   * - clk_lane_i
     - 1.152, 0.510
     - 0.082, 0.043
   * - clk_lane_q
     - 1.079, 0.445
     - 0.093, 0.040
   * - clk_host
     - 0.487, 0.208
     - 0.009, 0.004

.. list-table:: Lane capture (ns)
   :header-rows: 1

   * - Lane, corner
     - Insertion
     - Spread
     - Setup margin
     - Hold margin
   * - I, slow
     - 1.101
     - 0.038
     - 1.422
     - 0.808
   * - Q, slow
     - 1.004
     - 0.025
     - 1.446
     - 0.894
   * - I, fast
     - 0.483
     - 0.020
     - 1.355
     - 1.162
   * - Q, fast
     - 0.414
     - 0.013
     - 1.338
     - 1.226

Sign-off's clock figures: latency 1.574 ns, skew 0.309 ns, port skew 0.201
ns, clock-pin slew 114 ps. The lane FIFOs moved south of the lane pins into
the lower band's east end, so the lane trees' insertion rose from 0.89 and
0.86 ns to 1.10 and 1.00 ns at the slow corner, and their hold margin fell
from about 1.0 ns to 0.81 and 0.89 ns, well within the lane budget.

Die 2177.28 x 1814.40 um (3,950,457 um2, the frozen outline), 43,070
synthesized cells, 41,216 logic cells, 56,404 placed, cell area 924,968
um2, 4,179 mm of wire. IR drop 0.136%, DRC 0, LVS clean. Chains of 1,208,
1,208, 1,208, 1,208, 1,208, 443, 443 and 75 flops, all shifted through.
Spare report: 315 islands, 3,465 spares and 1,260 ties, every input tied,
every logic cell within each kind's reach (``RESULT: PASS``). Pins equal to
release 2.0's.

Not checked
-----------

- Sign-off's power keeps the flops' clock-pin energy that the flow's report
  leaves out (r41). The 2.3 mW to the goal was not split by corner or
  voltage.
- The tree and hold repair were not changed for power. r40 found no lever
  there that the floorplan did not give first.
