r09: release 1.0
================

Release 1.0 is ``0a46ba9``. It was cloned into an empty folder and
``make signoff`` ran there, which built the whole chain from the RTL, ran the own
checks and then ``signoff run signoff/havel_trk.toml -j 12 --release``. The
make call exited 0. Its sign-off step ended::

    PASS  slack        42 of 42 items passed
    PASS  clocks       28 of 28 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       18 of 18 items passed
    figures: ... power_mw=44.689 period_ns=8.0128 setup_slack_ns=0.19993 hold_slack_ns=0.067696 ...
    SIGNOFF PASS havel_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

All 36 items of the floorplan and scan target check passed, the scan shift
passed through every chain of the final netlist (984, 985, 984, 985, 985, 443,
443 and 75 flops), and the reset, clock and lane capture checks passed. The
final DEF and every final report are equal to those of r08, so the figures
of r08 (``runs/r08_whole_signoff.rst``, ``runs/r08_reports.txt``) are those of
the release. The record check held 18 figures to ``runs/signoff.csv``.
``signoff/pending`` is empty.
