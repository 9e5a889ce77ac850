r22: release run of release 1.3
===============================

This run was made on ``5cc705c``. It was cloned into an empty folder beside the
lock and ``make signoff`` ran there with an empty HOME. It built the block
from its RTL, with the spare islands, ran the own checks and the whole
sign-off with the release bars. The make call exited 0 after 26 minutes::

    floorplan check passed on .../build/pnr/2_place.def
    PASS: 8 figures within tolerance
    258 islands, 2838 spare cells and 1032 tie cells
    RESULT: PASS
    netlist: XPROP PASS, exit 0, 1263 ms, log .../build/verif/xprop/placed/xprop.log
    SCAN PASS, exit 0, log .../build/verif/scan_final/scan.log
    PASS  lock         3 of 3 items passed, 1 s
    PASS  lvs          11 of 11 items passed, 1043 s
    PASS  drc          3 of 3 items passed, 1103 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS havel_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

The placed DEF equals that of the CI runs on the same commit, and the final
DEF (MD5 ``72ed91e173dfaa369fc9121bf32825ec``) that of r18 and r19, so the
figures of r19 are those of the release. The record check held them to
``runs/signoff.csv``. ``tb/pending`` is empty. DRC took 18 minutes here
against 56 in r19 on the same GDS.

A clean checkout of the same commit passed ``.ci/run`` with an empty HOME in
10.9 minutes, while this run shared the machine.
