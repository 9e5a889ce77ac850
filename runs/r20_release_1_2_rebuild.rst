r20: release 1.2 rebuilt from its own commit without the lock
=============================================================

Release 1.3 folds release 1.2's patches into the sources, and the lock now
holds those sources, so a checkout of ``5b31182`` beside the lock would fail
its lock check. ``5b31182`` was cloned into a folder with nothing beside it
and ``make signoff`` ran there with an empty HOME. Sign-off found no lock to
compare and marked the check not applicable. It passed in the release runs
of both releases (r13 for 1.1, r17 for 1.2). The make call exited 0 after
54 minutes::

    SIGNOFF PASS havel_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    sha256sum --check --strict eco/release_1_1_final_def.sha256
    build/route/final.def: OK
    SIGNOFF PASS havel_trk_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

The record checks held both names' figures to the ``runs/signoff.csv`` of
that commit (18 of 18 each) and the goals passed (6 of 6 and 11 of 11).

.. list-table:: Final DEFs against the release runs
   :header-rows: 1

   * - Layout
     - MD5 of this run's final DEF
     - Release run
     - Same bytes
   * - release 1.1, ``build/route/final.def``
     - ``5267129ffc3867339ac8e78077306ab5``
     - r13 (and r17)
     - yes, also held by the sha256 of ``eco/release_1_1_final_def.sha256``
   * - release 1.2, ``build/eco/route/final.def``
     - ``bc591dee92651296c7754ce94788badd``
     - r15 (and r17)
     - yes

Release 1.1 (``ede7ccf``) was not built on its own, since this run rebuilds
it from the same RTL and scripts as the first half of release 1.2's
``make signoff`` and holds its DEF to r13's checksum. The README says how
to repeat the run.
