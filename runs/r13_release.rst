r13: release 1.1
================

Release 1.1 is ``ede7ccf``. It was cloned into an empty folder and
``make signoff`` ran there, which built the whole chain from the RTL, ran the own
checks and then ``signoff run signoff/havel_trk.toml -j 12 --release``. The
make call exited 0 after 29 minutes. Its sign-off step ended::

    PASS  lock         3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       28 of 28 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       18 of 18 items passed
    figures: ... power_mw=37.046 period_ns=8.0128 setup_slack_ns=0.1812 hold_slack_ns=0.10513 ...
    SIGNOFF PASS havel_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals held the power at the workload to at most 40.0 mW, and the record
check held 18 figures to ``runs/signoff.csv`` of r12. All 36 items of the
floorplan and scan target check passed, the scan shift passed through every
chain of the placed and of the final netlist, and the four-state reset
check, the clock report and the lane capture report passed. The final DEF is
equal byte for byte to that of r12, so the figures and reports of r12
(``runs/r12_whole_signoff.rst``, ``runs/r12_reports.txt``) are those of the
release. Sign-off proved mutants 5 and 21 equivalent in this run as in r12.
``tb/pending`` is empty.
