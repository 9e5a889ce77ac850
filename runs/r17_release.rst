r17: release 1.2
================

Release 1.2 is ``5b31182``. It differs from the commit of r16 by the
four-state reset check of the patched RTL and its synthesized netlist in
``make signoff``, and by documents. It was cloned into an empty folder beside
the lock and ``make signoff`` ran there with an empty HOME, beside a CI run
of the same commit. The make call exited 0 after 52 minutes::

    SIGNOFF PASS havel_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
    build/route/final.def: OK
    rtl: XPROP PASS, exit 0, 236 ms, log .../build/eco/verif/xprop/rtl/xprop.log
    netlist: XPROP PASS, exit 0, 1023 ms, log .../build/eco/verif/xprop/netlist/xprop.log
    u_regs.lock_lost$_DFF_PN0_: 19 cells against 31 over 21 start points, proved equal
    u_regs.read_hold[12]$_DFF_P_: 195 cells against 189 over 49 start points, proved equal
    5885 registers compared on 9 sets of random words, 0 differ
    abstract pins equal to release 1.1's: 247 pins
    SCAN PASS, exit 0, log .../build/eco/verif/scan_final/scan.log
    PASS  frozen       7 of 7 items passed, 436 s
    PASS  drc          3 of 3 items passed, 1180 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS havel_trk_eco1: 31 passed; not applicable: rebuilt, levels, faults

The rebuilt release 1.1 DEF and the ECO's final DEF are equal byte for byte
to those of r13 and r15, so the figures and reports of r15 are those of the
release. ``tb/pending`` is empty.
