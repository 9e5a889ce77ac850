r46: release run of release 2.1
===============================

``3718587`` was cloned into an empty folder (with the lock beside it and
``build/`` linked to another empty folder) and ``make signoff`` ran there
with an empty HOME. It built both products side by side, held the 24-tap
final DEF to release 1.5's checksum, and ran each product's whole sign-off
with ``--release`` and an empty ``tb/pending``. It ended with exit 0 after
3,280 s (55 minutes)::

    frozen-1-5: build/havel_trk/route/final.def is release 1.5's, 8a3ec7a46f260c502497f71b35296ccc0c711be6f0abda1759aa3bd9e4f200e6
    SIGNOFF PASS havel_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS havel_trk32: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Final DEF checksums (sha256)
   :header-rows: 1

   * - Product
     - Final DEF
   * - ``havel_trk``
     - ``8a3ec7a46f260c502497f71b35296ccc0c711be6f0abda1759aa3bd9e4f200e6`` (release 1.5's)
   * - ``havel_trk32``
     - ``017cbc68be4fce1be7c116783d1cee45e5bc5668acb6c84f43da9c87cc7eaea6`` (r44's)

Both sign-offs compared their figures with ``runs/signoff.csv`` and passed
the record. The derivative's power reads 40.734 mW (goal at most 43.0),
setup +0.207 ns and hold +0.092 ns; the 24-tap block 39.247 mW, +0.040 ns
and +0.071 ns, as in release 2.0.

The commits after ``3718587`` change only documents and run records.
