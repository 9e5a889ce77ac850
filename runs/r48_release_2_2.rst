r48: release run of release 2.2
===============================

``84f06bd`` was cloned into an empty folder (with the lock beside it and
``build/`` linked to another empty folder) and ``make signoff`` ran there
with an empty HOME and no other environment. It built both products side by
side from the RTL, ran the project's own checks and then each product's
whole sign-off with ``--release`` and an empty ``tb/pending``. It ended with
exit 0 after 1,444 s (24 minutes)::

    figures: ... synth_cells=40009 ... power_mw=39.217 period_ns=8.0128 setup_slack_ns=0.11381 hold_slack_ns=0.062872 ...
    SIGNOFF PASS havel_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... synth_cells=43503 ... power_mw=41.724 period_ns=8.0128 setup_slack_ns=0.23801 hold_slack_ns=0.10039 ...
    SIGNOFF PASS havel_trk32: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Final DEF checksums (sha256)
   :header-rows: 1

   * - Product
     - Final DEF
   * - ``havel_trk``
     - ``828a8863eb3f87f86dba15d8941ce3bb1f35eca4b42682083a4e1eee15300c20`` (r47's)
   * - ``havel_trk32``
     - ``e70cc18f27946b7de81866f4263fa1c54fe6ddf079624ee3eeb4249de6025fcf`` (r47's)

Both sign-offs compared their figures with ``runs/signoff.csv`` and passed
the record. The 24-tap block no longer has a check that holds its final
DEF to a release's checksum; both DEFs equal the recording runs' all the
same.

The commits after ``84f06bd`` change documents, run records and the lane
reader's unit bench, whose overflow check now follows the mended rule. The
RTL, constraints, flow and sign-off configurations are those of the release.
