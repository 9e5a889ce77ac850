r08: whole sign-off from a clean checkout
=========================================

``c116a9f`` was cloned into an empty folder and ``make signoff`` ran there.
The chain built everything from the RTL: synthesis, floorplan, scan,
placement, the trees, repair, global and detailed routing, the ECO round,
shift-mode hold, GDS, the hand-off views and the supply feed points. The own
checks then passed on that layout:

- scan shift through all eight chains of the final netlist, 984, 985, 984,
  985, 985, 443, 443 and 75 flops (``SCAN PASS``)
- the four-state reset check on the RTL and the synthesized netlist
- the floorplan and scan target check
- the clock report at both corners and the lane capture report at both
  corners
- the view checks and the pin table against ``doc/pins.rst``

The sign-off step of that make call stopped at once, because version 1.6d of
the command no longer takes ``--release`` and ``--record`` together (it
compares a release with the record, and the record is written in a run of
its own). The Makefile now runs ``--release`` in ``make signoff`` and has a
``signoff-record`` target for the record. On the same build folder
``signoff run signoff/havel_trk.toml -j 12 --record`` ran next; it took 55 minutes,
most of it in DRC, and ended::

    PASS  slack        42 of 42 items passed
    PASS  clocks       28 of 28 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS havel_trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed too. The layout is the one of r07, rebuilt
unchanged: the ECO and final slack reports and the clock report are equal
line for line.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r08
   * - setup, functional, slow
     - +0.283 ns
     - +0.200 ns
   * - hold, worst mode, fast
     - +0.099 ns
     - +0.068 ns (shift)
   * - sign-off ``clock_skew_ns``
     - 0.677 ns
     - 0.193 ns
   * - core port skew, slow
     - 0.089 ns
     - 0.093 ns
   * - clock slew at the typical corner
     - 
     - 51 ps
   * - IR drop VDD, VSS
     - 0.13%, 0.15%
     - 0.144%, 0.185% (1.73, 2.22 mV)
   * - power at the workload
     - 45.59 mW
     - 44.69 mW
   * - cell area
     - 772,239 um2
     - 771,907 um2
   * - wire length
     - 3.359 m
     - 3.433 m
   * - DRC markers
     - 0
     - 0
   * - die area (goal 3,198,000 to 3,216,000)
     - 3,214,819 um2
     - 3,214,819 um2

Both IR peaks sit at ``clkbuf_leaf_10_clk_lane_i`` near the east edge
(1941, 880 um). Power at the typical corner splits into 30.2 mW internal,
14.4 mW switching and 0.01 mW leakage, of which the clock takes 11.1 mW.

The worst paths are in ``runs/r08_reports.txt``, copied from the reports of
``make route-reports``. The five worst functional setup paths at the slow
corner start at the snapshot read select, the correlator's hold registers and
the register block's address hold, the worst last changed by the ECO. The
worst hold paths at the fast corner come from the host and lane ports and the
scan data pins, behind port buffers from repair and hold buffers from the
shift-mode stage.

Sign-off's notes name what it left out: density in DRC, the insides of the
SRAM macros in DRC and LVS, glitch power, and 308 of 19,564 compare points of
the RTL check, which rest on 20,000 random cycles instead of a proof. Its
equivalence and RTL checks compare with ``scan_en`` and ``test_mode`` at 0.
