r36: recording sign-off of havel_trk32
======================================

The closure layout of r35 was signed off in its clone (commit
``8f83ec8``, ``tb/pending`` empty) with ``signoff run
signoff/havel_trk32.toml --record -j 12``, which wrote the derivative's
sixteen main figures into ``runs/signoff.csv`` (committed as ``e05fd8f``).
The run took 75 minutes, with DRC the last check to end. Report excerpts are in
``r36_reports.txt``::

    PASS  slack        42 of 42 items passed, 296 s
    PASS  drc          3 of 3 items passed, 4502 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS havel_trk32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Main figures, sign-off
   :header-rows: 1

   * - Figure
     - r33 (first pass)
     - r36 (closure)
   * - setup and recovery, every mode and corner
     - -0.009 ns (recovery)
     - +0.533 ns (snapshot macro 4's read data)
   * - worst recovery, func, slow
     - -0.009 ns, macro 0
     - +1.175 ns, macro 6
   * - hold, every mode and corner
     - +0.104 ns
     - +0.099 ns (a spare flop's scan link)
   * - power at the workload, typical
     - 45.50 mW
     - 46.15 mW
   * - static IR drop, worst rail
     - 0.167%
     - 0.180%
   * - core latency, skew, port skew (sign-off)
     - 
     - 1.739, 0.255, 0.160 ns
   * - clock pin slew, typical
     - 103 ps
     - 102 ps
   * - die area
     - 3,950,457 um2
     - 3,950,457 um2 (goal 3,930,000 to 3,952,000)
   * - cells, synthesis count and logic without buffers
     - 43,079, 41,216
     - 43,070, 41,216
   * - placed cells, cell area
     - 
     - 57,229, 940,688 um2
   * - coverage, lines and branches
     - 99.5%, 99.1%
     - 99.5%, 99.1%
   * - mutants, all and control
     - 28/30, 17/20
     - 28/30, 17/20
   * - DRC, LVS
     - 0, clean
     - 0, clean

.. list-table:: Worst paths by class (ns)
   :header-rows: 1

   * - Class
     - Worst path
     - Sign-off
     - Flow
   * - recovery, func, slow
     - core reset branch to macro 6's enables
     - +1.175
     - +1.112
   * - clk_core setup, func, slow
     - snapshot macro 4's read data to its capture flop
     - +0.533
     - above +0.357
   * - clk_core setup, func, slow
     - tracker's tap 3 to its timing register
     - +0.620
     - +0.275
   * - clk_core setup, func, slow
     - snapshot read select to the combiner
     - +0.640
     - above +0.357
   * - lanes, setup, fast
     - lane I pins to capture flops
     - +1.314
     - +1.301
   * - hold, func, fast
     - a spare flop's scan link into the read hold register
     - +0.099
     - +0.092
   * - hold, shift, fast
     - the same link
     - +0.099
     - +0.085

The flow's figures are its own worst-path reports on the same layout (r35).
The tracker path reads 0.345 ns worse in the flow than at sign-off. Timed in
the flow's session with sign-off's cell Liberty it reads +0.550 ns, so 275
ps of the gap on this 30-cell path are the Liberty revision that r35 names
for the recovery class (the kit's 0.1.4 against sign-off's 0.1.3). The
remaining 70 ps were not split further. The snapshot read select, r33's worst core path at
+0.082 ns, now has +0.640 ns.

Power is 0.65 mW above r33's. By unit (``make DESIGN=havel_trk32 power-breakdown``): correlator 9.49
mW, resampler 7.48, port, repair, hold and reset branch buffers outside the
units 7.23, rotator 5.76, shared tree 4.30, lanes 2.41 and 2.40, top-level
flops 2.11, lane reader 1.41, snapshot memory 1.17, combiner 0.85, tracker
0.57, sequencer 0.45, registers 0.36, phase memory 0.16. The derivative has
no power goal.

Before this run
---------------

- A first recording run on the first closure layout (``344f4a0`` with
  ``tb/pending`` emptied) stopped in the crossing check, whose netlist
  reader refused the final netlist: the branch's nets had the names of its
  buffers. It was stopped, and ``8f83ec8`` renamed the nets (r35).
- A second start with ``--only`` and no DRC was stopped within a minute in
  favour of this whole run.

Not run here: ``--release`` (release run r38) and the own checks of the
layout, which r35 ran (views read-back) and the release run repeats (scan
shift, four-state reset, spare report, floorplan check).
