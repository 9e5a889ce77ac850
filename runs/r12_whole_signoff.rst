r12: whole sign-off of the gated layout
=======================================

A worktree of ``04d8c41`` ran ``make signoff-record`` on the synthesis and
placement of r11, which that commit leaves unchanged. The later stages ran
again and rebuilt the layout of r11 exactly (the final DEF is equal byte for
byte). The own checks passed on it: the floorplan and scan target check, the
scan shift through all eight chains of the placed and of the final netlist
(984, 985, 984, 985, 985, 443, 443 and 75 flops), the four-state reset check
on the RTL and the synthesized netlist, the clock report and the lane
capture report at both corners. The whole sign-off with ``--record`` took 64
minutes, set by DRC, whose extra rules ran on one core for an hour, and
ended::

    PASS  slack        42 of 42 items passed
    PASS  clocks       28 of 28 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=37.046 period_ns=8.0128 setup_slack_ns=0.1812 hold_slack_ns=0.10513 ...
    SIGNOFF PASS havel_trk: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in the worktree, which lies outside
the project's usual folder. The figures went into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (release 1.0)
     - r12
   * - power at the workload (mW)
     - 44.689
     - 37.046
   * - workload energy (nJ over 297.4 us)
     - 13,291
     - 11,018
   * - clock power, sign-off's class (mW)
     - 11.114
     - 7.043
   * - setup and recovery slack (ns)
     - +0.200 (setup, snapshot read select)
     - +0.181 (recovery, core reset at a wrapper's control flop)
   * - setup slack (ns)
     - +0.200
     - +0.219
   * - hold slack (ns)
     - +0.068 (shift, fast)
     - +0.105 (shift, fast)
   * - clock skew, sign-off (ns)
     - 0.193
     - 0.213
   * - port skew, sign-off, core (ns)
     - 0.093
     - 0.073
   * - clock latency, sign-off (ns)
     - 1.656
     - 1.574
   * - clock pin slew, typical (ps)
     - 51
     - 104
   * - static drop, worst rail (%)
     - 0.185
     - 0.153
   * - cell area (um2)
     - 771,907
     - 772,784
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - DRC markers
     - 0
     - 0

Sign-off's setup figure takes the worst of setup and recovery. It fell by
0.019 ns, and the path is new. The core reset leaves its synchronizer, which
the synthesis of the gated RTL placed in the upper band, and reaches the
falling-edge MEN, WEN and REN flops of the south row's wrappers through
2.8 ns of buffered wire, in the half cycle that a falling-edge capture
leaves. On release 1.0 the same check read +1.025 ns. The worst setup path
proper, from the correlator's word select to a snapshot wrapper's data
launch flop, is also a half-cycle path and reads +0.219 ns, 0.019 ns better
than 1.0's worst. Hold gained 0.037 ns. The clock pin slew doubled with the
smaller tree cells and stays within sign-off's 150 ps.

Each macro's clock pin leads its read-capture flops by 0.020 to 0.165 ns at
the slow corner (1.0: 0.021 to 0.131 ns), which adds to the read path's
time. The gates lead the flops by 0.734 ns at the slow corner (1.0:
0.675 ns), and the gating checks pass in the slack items. Coverage is 99.5%
of lines and 99.1% of branches. Sign-off proved mutant 5 equivalent in this
run, so only 8, 22, 105 and 107 survive.

The excerpts of the final reports are in ``runs/r12_reports.txt`` and the
power breakdown, equal to r11's, in ``runs/r11_power.txt``.
