r28: release 1.4 rebuilt from its commit
========================================

Release 1.4 left the head with the fold of its patches (r26), so it was
rebuilt once from its own commit. ``3ae75ca`` was cloned into an empty
folder with no lock beside it, and ``make signoff`` ran there with an empty
HOME. It rebuilt release 1.3 from its RTL, held its final DEF to the 1.3
release run's checksum, signed it off, built the metal-only ECO on that
database and signed the ECO off. The make call exited 0 after 90 minutes,
while other runs shared the machine::

    SIGNOFF PASS havel_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    build/route/final.def: OK
    31 nets changed, 31 touched: exactly the touched nets
    abstract pins equal to release 1.3's: 247 pins
    11 spares used in 5 islands, 14 joins within reach, 9 links
    SIGNOFF PASS havel_trk_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Final DEF
     - MD5 of this run
     - Release run
   * - release 1.3 (``build/route/final.def``)
     - ``72ed91e173dfaa369fc9121bf32825ec``
     - r22, r25
   * - release 1.4 (``build/eco2/route/final.def``)
     - ``493c8b3e007cd374314147a62b9bd7ba``
     - r24, r25

The lock check is not applicable in a checkout without the lock beside it;
it passed in the release run r25, and the record check held both
configurations to the ``runs/signoff.csv`` of ``3ae75ca``. The own checks of
that commit passed in the same run (four-state reset on the RTL, the
synthesized and placed netlists and the ECO's three levels, scan shift
through every chain of both layouts, views read-back, spare report).
