r24: recording sign-off of release 1.4
======================================

``make eco-signoff-record`` ran the ECO's own checks and the whole sign-off
of ``havel_trk_eco2`` on the layout of r23 in 29 minutes, and wrote its
figures to ``runs/signoff.csv``::

    PASS  frozen       6 of 6 items passed, 257 s
    PASS  power        6 of 6 items passed, 301 s
    PASS  mutants      2 of 2 items passed, 347 s
    PASS  rtl          7 of 7 items passed, 486 s
    PASS  lvs          11 of 11 items passed, 590 s
    PASS  drc          3 of 3 items passed, 1607 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS havel_trk_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 changes in ports, pins, pin order, outline, base
layers and clock tree, and the goals gave 0 cells added, removed, resized or
moved and 31 nets re-routed (at most 31).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r19)
     - Release 1.4 (this run)
   * - setup slack
     - +0.225 ns
     - +0.225 ns
   * - hold slack
     - +0.103 ns
     - +0.103 ns
   * - power at the workload
     - 39.05 mW
     - 39.05 mW
   * - static IR drop, VDD
     - 0.148%
     - 0.148%
   * - wire length
     - 3,375,450 um
     - 3,377,060 um

The mutant survivors are release 1.3's (8, 22, 105 and 107), none in the
new logic. The rtl check compared the ECO netlist with the patched RTL, and
equiv with the patched synthesis.
