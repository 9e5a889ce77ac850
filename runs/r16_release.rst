r16: first release run of release 1.2
=====================================

This run was made on ``c5e3673``. It was cloned into an empty folder beside the
lock and ``make signoff`` ran there with an empty HOME. It built release 1.1
from its RTL, ran the own checks and signed it off, held the rebuilt final
DEF to the release 1.1 run's checksum, applied the ECO, ran the ECO's own
checks and signed the ECO layout off, both with the release bars. The make
call exited 0 after 55 minutes::

    SIGNOFF PASS havel_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
    build/route/final.def: OK
    14 cells, 31 start points, 2 registers; layout nets taken: 19 proved on every input, 1 on random words, 1 candidates refused
    u_regs.lock_lost$_DFF_PN0_: 19 cells against 31 over 21 start points, proved equal
    u_regs.read_hold[12]$_DFF_P_: 195 cells against 189 over 49 start points, proved equal
    5885 registers compared on 9 sets of random words, 0 differ
    abstract pins equal to release 1.1's: 247 pins
    SCAN PASS, exit 0, log .../build/eco/verif/scan_final/scan.log
    PASS  frozen       7 of 7 items passed, 446 s
    PASS  drc          3 of 3 items passed, 1140 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS havel_trk_eco1: 31 passed; not applicable: rebuilt, levels, faults

Both record checks held their figures to ``runs/signoff.csv``, of r12 for
``havel_trk`` and of r15 for ``havel_trk_eco1``. The rebuilt release 1.1 DEF
is equal byte for byte to that of r13, and the ECO's final DEF to that of
r15, so the figures and reports of r15 are those of the release. The scan
shift passed through every chain of the placed and final 1.1 netlists and
of the ECO netlist, and the floorplan and scan target check, the four-state
reset check, the clock reports and the lane capture reports passed.
``tb/pending`` is empty.

The four-state reset check of release 1.1 had run here, but none on the
patched RTL and netlist, so ``make eco-xprop`` joined ``make signoff``
(``5b31182``) and the release run was made again (r17).
