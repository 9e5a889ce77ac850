r50: release run of release 2.3
===============================

``dd3f0b8`` was cloned into an empty folder (with the lock beside it and
``build/`` linked to another empty folder) and ``make signoff`` ran there
with an empty HOME and no other environment. It built both products side by
side from the RTL, ran the project's own checks and then each product's
whole sign-off with ``--release`` and an empty ``tb/pending``. It ended with
exit 0 after 1,606 s (27 minutes)::

    figures: ... synth_cells=40049 ... power_mw=39.122 period_ns=8.0128 setup_slack_ns=0.19459 hold_slack_ns=0.10746 ...
    SIGNOFF PASS havel_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... synth_cells=43260 ... power_mw=41.374 period_ns=8.0128 setup_slack_ns=0.13842 hold_slack_ns=0.1015 ...
    SIGNOFF PASS havel_trk32: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Final DEF checksums (sha256)
   :header-rows: 1

   * - Product
     - Final DEF
   * - ``havel_trk``
     - ``74f5c921c91a591dd1e95b841554e8b03d9f3d0bb0111ab46f812eeee2aae572`` (r49's)
   * - ``havel_trk32``
     - ``11891a37e3d29ff0160e650572ce21f2c9a90cd9a6fad5f80b27b50027876859`` (r49's)

Both sign-offs compared their figures with ``runs/signoff.csv`` and passed
the record.

The commits after ``dd3f0b8`` change documents, run records and a comment in
the Makefile. The RTL,
tests, constraints, flow and sign-off configurations are those of the
release.
