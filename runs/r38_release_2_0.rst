r38: release run of release 2.0
===============================

``907b9f1`` was cloned into an empty folder (with the lock beside it and
``build/`` linked to another empty folder) and ``make signoff``
ran there with an empty HOME. It built both products side by side through
synthesis, placement, trees, routes, GDS, views and the own checks, held
the 24-tap final DEF to release 1.5's checksum, and then ran each product's
whole sign-off with ``--release``. It ended with exit 0 after 3,112 s (52
minutes), of which the layouts and own checks took 11 minutes, the 24-tap
sign-off 18 and the derivative's 22::

    frozen-1-5: build/havel_trk/route/final.def is release 1.5's, 8a3ec7a46f260c502497f71b35296ccc0c711be6f0abda1759aa3bd9e4f200e6
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS havel_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS havel_trk32: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff exit 0 in 3112 s

.. list-table:: Final DEF checksums (sha256)
   :header-rows: 1

   * - Product
     - Final DEF
     - Equal to
   * - ``havel_trk``
     - ``8a3ec7a46f260c502497f71b35296ccc0c711be6f0abda1759aa3bd9e4f200e6``
     - release 1.5 (r27)
   * - ``havel_trk32``
     - ``b8a23b6285d713182bcba79562d1a15ef6d1b2e3c390fee142b7c3e9fbb633da``
     - the closure layout of r35 and r36

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - ``havel_trk``
     - ``havel_trk32``
   * - setup and recovery, worst
     - +0.040 ns (recovery into macro 2's wrapper)
     - +0.533 ns (macro 4's read data)
   * - hold, worst
     - +0.071 ns (shift, scan input of the host chain)
     - +0.099 ns (a spare flop's scan link)
   * - power at the workload, typical
     - 39.25 mW (goal 40.0)
     - 46.15 mW (no goal)
   * - static IR drop
     - 0.131%
     - 0.180%
   * - core latency, skew, port skew, slew (sign-off)
     - 1.603, 0.207, 0.136 ns, 110 ps
     - 1.739, 0.255, 0.160 ns, 102 ps
   * - coverage, lines and branches
     - 99.5%, 99.1%
     - 99.5%, 99.1%
   * - mutants, all and control
     - 28/30, 18/20
     - 28/30, 17/20
   * - synthesized cells, logic cells
     - 39,784, 38,456
     - 43,070, 41,216
   * - die area
     - 3,214,819 um2
     - 3,950,457 um2
   * - DRC, LVS
     - 0, clean
     - 0, clean

Own checks in the same run passed for both products: floorplan and scan
targets, views read-back (6 figures within tolerance each), scan shift on
the placed and final netlists, four-state reset on the RTL and the
synthesized and placed netlists, and the spare report (268 islands, 2,948
spares and 1,072 ties at 24 taps; 311, 3,421 and 1,244 at 32). ``tb/pending``
was empty.

Sign-off's own bounded proof found two mutants of each product's first draw
equivalent (5 and 21 at 24 taps, 5 and 22 at 32), and the draw holds 30
others. The bench caught 28 of them at 24 taps and 28 at 32,
and 18 and 17 of the 20 in control logic. The survivors are 8 and 22 (all
modules) and 105 and 107 (control) at 24 taps, and 8 and 28, and 105, 106
and 108 at 32. Of these, 105 and 107 at 24 and 106 and 108 at 32 are proved
equivalent by ``make mutant-proofs``, and the power-only 8, 22, 28 and 105
(32 taps) are caught by the memories' unit bench (r34). The commits after
``907b9f1`` change only documents and run records.
