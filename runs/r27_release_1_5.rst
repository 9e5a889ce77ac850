r27: release 1.5, the 24-tap block from the folded RTL
======================================================

Release 1.5 is release 1.4's function made part of the RTL (r26) and laid
out again on release 1.4's outline, pins, floorplan, power grid, spare plan
and constraints. Two runs made it.

Recording run
-------------

``make signoff-record`` on a clean clone of ``730be76`` with the lock beside
it and an empty HOME rebuilt the block and recorded the figures. Every check
passed but one::

    FAIL  mutants      0 of 2 items passed
            fail all: 0 % (at least 85), 0 of 30 caught
    SIGNOFF FAIL havel_trk (not signed off): 28 passed; failed: mutants

The mutant runs compiled ``rtl/havel_trk.sv`` beside the mutated copy of the
design. The top's module name then came from the macro ``HAVEL_TRK_TOP``,
and sign-off's mutant build only leaves out the file whose text declares the
top by name, so every run simulated the unmutated top. ``b632f53`` writes
the name out for each product (chosen by ``HAVEL_TRK32``); the synthesized
netlists of both products stayed byte-identical, and a mutant run on the
next head caught 27 of 30 and 18 of 20 (r29). Since the netlist, and with it
the layout, did not change, the recorded figures stand. They went into
``runs/signoff.csv`` (the rows of ``havel_trk_eco2`` left with the ECO) and
the final DEF's sha256 into ``flow/release_1_5_final_def.sha256``.

Release run
-----------

``434bf29`` was cloned into an empty folder beside the lock and ``make
signoff`` ran there with an empty HOME. It exited 0 after 31 minutes::

    frozen-1-5: build/havel_trk/route/final.def is release 1.5's, 8a3ec7a46f260c502497f71b35296ccc0c711be6f0abda1759aa3bd9e4f200e6
    PASS  lock         2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS havel_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks in the same run passed: floorplan and scan targets, views
read-back (8 figures within tolerance), four-state reset on the RTL, the
synthesized and the placed netlists, scan shift through all eight chains of
the placed and final netlists, and the spare report (268 islands, 2,948
spares and 1,072 ties, largest distances 77 to 86 um against reaches of 92
to 175 um, every spare flop on a tree leaf and a core chain).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r24)
     - Release 1.5
   * - setup, worst mode and corner (ns)
     - +0.225
     - +0.040
   * - hold, worst mode and corner (ns)
     - +0.103
     - +0.071 (shift, fast)
   * - power at the workload (mW, goal 40.0)
     - 39.05
     - 39.25
   * - static IR drop
     - 0.148%
     - 0.131%
   * - synthesized cells
     - 39,792
     - 39,784
   * - core tree insertion and skew, own report, slow (ns)
     - 1.837, 0.208 (1.3 layout)
     - 1.802, 0.219
   * - lane I insertion, spread, capture margin, slow (ns)
     - 1.197, 0.019, 0.780
     - 1.210, 0.003, 0.782
   * - lane Q insertion, spread, capture margin, slow (ns)
     - 1.098, 0.007, 0.781
     - 1.191, 0.018, 0.823
   * - sign-off's clock latency, skew, port skew, slew
     - 1.611 ns, 0.197 ns, 0.063 ns, 106 ps
     - 1.603 ns, 0.207 ns, 0.136 ns, 110 ps
   * - DRC, LVS
     - 0, clean
     - 0, clean

The worst setup path is the core reset's recovery into a snapshot wrapper's
falling-edge enable flop, as in release 1.3. The flow's own final report,
with the flow's extraction, gives this path -0.038 ns at the slow corner,
where sign-off's extraction gives +0.040 ns; the hand-off views read back the
flow's figure. The 24-tap final DEF of the release run equals the recording
run's (MD5 ``3779cfb1ae64f4ba74eeff968b8cfa77``), and the layout on the head
after the changes for the derivative gave the same placed and final DEFs
(``edcee91`` on, with ``make frozen-1-5`` in ``make signoff``).

The commits after ``434bf29`` leave the 24-tap netlist and layout as they
are. The bench gained the STSs of case ``upper_taps`` in run ``regs``
(``b871f9c``), which the 24-tap CI runs but this release run did not.
