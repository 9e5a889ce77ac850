r25: release run of release 1.4
===============================

This run was made on ``3ae75ca``. It was cloned into an empty folder beside
the lock and ``make signoff`` ran there with an empty HOME. It rebuilt
release 1.3 from its RTL and signed it off with the release bars, then
built the metal-only ECO on that database and signed it off. The make call
exited 0 after 30 minutes::

    SIGNOFF PASS havel_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
    31 nets changed, 31 touched: exactly the touched nets
    netlist: XPROP PASS, exit 0, 905 ms, log .../build/eco2/verif/xprop/layout/xprop.log
    abstract pins equal to release 1.3's: 247 pins
    SCAN PASS, exit 0, log .../build/eco2/verif/scan_final/scan.log
    11 spares used in 5 islands, 14 joins within reach, 9 links
    PASS  frozen       6 of 6 items passed, 258 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS havel_trk_eco2: 31 passed; not applicable: rebuilt, levels, faults

The rebuilt release 1.3 DEF has the release run's MD5
(``72ed91e173dfaa369fc9121bf32825ec``), which make checks before the ECO
starts, and the ECO DEF (MD5 ``493c8b3e007cd374314147a62b9bd7ba``) equals
that of r23 and r24, so the figures of r24 are those of the release. The
record check held both configurations to ``runs/signoff.csv``.
``tb/pending`` is empty.

A clean checkout of ``1a7cba3``, which adds only documents to ``3ae75ca``,
passed ``.ci/run`` with an empty HOME in 9.3 minutes, while this run shared
the machine.
