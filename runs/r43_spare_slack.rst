r43: spare reach against the final layout's slack
=================================================

The reach of each spare kind in the spare plan assumes that a path joined by
that spare still has the slack that the kind's added delay needs: 0.392 ns
for the flop up to 0.818 ns for the exclusive OR, at the farthest spare of
91 um (the reach table of the derivative's spare tables). The design review
of the release 2.1 power recovery plan (finding W3) showed that a path left
with less slack fails when a spare joins it later. The spare report checks
distances only, and the metal-only trial joined a path with +1.417 ns, so
neither would show such a failure.

The check
---------

``make DESIGN=havel_trk32 spare-slack`` (``flow/spares.mk``) runs in two
steps. A router session (``scripts/spare_slack.tcl``) reads ``final.odb``
with ``final_slow.spef``, the functional constraints and propagated clocks,
with the slow corner alone, as the worst-path report does. For every logic
cell it writes the worst setup slack of the paths through its outputs, and
it writes the place of every spare. Logic cells are those that the spare
report measures: spares, ties, fill, taps, clock tree cells and repair
buffers are left out. ``scripts/spare_slack.py`` then imports the Liberty
reader and the join model of ``scripts/spare_plan.py``. For each cell and
kind it finds the nearest spare (Manhattan distance between cell centres),
takes the model's added delay there times its derate plus the 0.100 ns
margin, and compares that with the cell's slack. Where the slack does not
cover it, the longest join that the slack covers is given as well, within
the load limits. The flop kind uses the model's flop join (data side into
the spare's D, and the output side from its clock pin). The model is
evaluated on a 0.5 um grid (interpolation error under 0.1 ps) and exactly
for every cell within 2 ps of fitting.

The check fails only where it cannot run or cannot be trusted:

- a missing or empty layout, extraction, constraint or report file, or a
  slow parasitics file that is not ``final.spef`` scaled for the slow corner
  or is older than it;
- logic, tree and repair cell counts or per-kind largest distances that differ
  from the spare report of the same layout, or a worst slack that differs from
  the final stage's slack report;
- a join model that does not reproduce the plan's tables (old load, input
  slews, clock slew and every kind's slack needed).

Cells that their nearest spare does not fit do not fail it. The reach does not
promise every path a join at full length, so these cells are listed in the
report and, one row per cell and kind with the fitting distance, in
``spare_slack_misses.tsv``.

Figures
-------

The check ran on three layouts of the derivative: release 2.0's (``907b9f1``,
r38), the first layout of the new floorplan (``4831075``, r42's L60) and the
layout of release 2.1's floorplan (``c5d4aa8``, the layout of the recording
run r44). Each ran in a build of its own, on 3 threads, with the spare report
marked as made (``make -o``) so that no stage ran, and took about a minute (5
s for the session, the rest for the model). The first two were read with the
plan tables derived on ``4831075``'s placement, the third with those of
``c5d4aa8``, whose reach of the exclusive OR and the multiplexer is 95 um and
whose slack needed is 0.404 to 0.841 ns.

.. list-table:: Three layouts of the derivative
   :header-rows: 1

   * - Figure
     - Release 2.0
     - ``4831075``
     - ``c5d4aa8``
   * - worst setup slack, slow corner, flow's extraction
     - +0.275 ns
     - -0.151 ns
     - +0.124 ns
   * - logic cells on timed paths (untimed)
     - 40,646 (2)
     - 40,805 (2)
     - 40,654 (2)
   * - spares of each kind
     - 311
     - 362
     - 315
   * - cells below 0 / 0.2 ns
     - 0 / 0
     - 106 / 478
     - 0 / 11
   * - cells below the flop's slack needed
     - 214
     - 1,018
     - 367
   * - cells below the exclusive OR's slack needed
     - 4,517
     - 4,070
     - 4,927
   * - cell and kind pairs that the nearest spare does not fit
     - 3,422
     - 10,999
     - 5,815
   * - cells that miss at least one kind
     - 1,140 (2.8%)
     - 1,747 (4.3%)
     - 1,725 (4.2%)
   * - cells that miss every kind at the nearest spare
     - 15
     - 507
     - 52
   * - cells that no spare fits at any distance
     - 0
     - 415
     - 6

.. list-table:: Release 2.1's layout by kind
   :header-rows: 1

   * - Kind
     - Slack needed (ns)
     - Cells below it
     - Fit at the nearest spare
     - Do not
     - Fit at no distance
   * - nand
     - 0.580
     - 1,732
     - 40,412
     - 242
     - 13
   * - nor
     - 0.556
     - 1,476
     - 40,438
     - 216
     - 13
   * - and
     - 0.595
     - 1,837
     - 40,192
     - 462
     - 23
   * - or
     - 0.582
     - 1,736
     - 40,074
     - 580
     - 107
   * - aoi
     - 0.607
     - 1,924
     - 40,258
     - 396
     - 19
   * - xor
     - 0.841
     - 4,927
     - 39,138
     - 1,516
     - 143
   * - mux
     - 0.761
     - 3,682
     - 39,219
     - 1,435
     - 287
   * - inv
     - 0.484
     - 915
     - 40,494
     - 160
     - 13
   * - buf
     - 0.541
     - 1,363
     - 40,402
     - 252
     - 13
   * - bufx
     - 0.568
     - 1,579
     - 40,150
     - 504
     - 69
   * - flop
     - 0.404
     - 367
     - 40,602
     - 52
     - 6

Every cell lies within each kind's reach of a spare, as the spare report
also finds. Lines from the report on release 2.1's layout::

    Worst setup slack 0.124 ns, equal to the final stage's report
    kind  logic cell                                  slack  nearest   added  needed  fits at  spare
    nand  u_correlator._07933_                        0.124  62.5 um   0.343   0.443     none  spare_c13r15_nand0
    xor   u_correlator._07934_                        0.124  68.3 um   0.595   0.695     none  spare_c12r16_xor0
    5815 cell and kind pairs over 1725 logic cells
    By unit: u_combiner 689, u_resampler 359, u_rotator 173, u_correlator 147, u_lane_read 132, u_tracker 115, ...

Most misses are of the exclusive OR and multiplexer kinds on every layout.
These two kinds do not set the grid, so their reach exceeds what their delay
allows at the budget. The cells that miss by most on release 2.1's layout
are the correlator's write-word selects for the lower band's macros, whose
half-cycle paths to the wrappers carry the layout's worst slack. The slack of
a typical miss still covers a join of about 31 um (the median).

What it means
-------------

For W3, the first layout of the new floorplan showed the failing case
without any downsizing for power: it missed setup by 0.151 ns at the flow's
extraction, and 415 cells had less slack than any spare needs at 0 um.
Those were closure misses first, fixed in the floorplan (r42). On release
2.1's layout 1,725 cells (4.2%) miss at least one kind at their nearest
island, against 1,140 (2.8%) on release 2.0's, and 6 fit no spare at any
distance. The flow sizes for timing only, and repair stops at its setup
margin of 0.1 ns, not at each kind's slack needed, so this check is where
the cells below it are seen. A change on one of them takes a spare within
the distance given in ``spare_slack_misses.tsv``, or joins a net with more
slack.

The metal-only trial's change ends at ``result[4]`` of the first resampler
sample, with well over the largest slack needed (0.841 ns) on every layout
here. The trial therefore shows that the islands can be used and that the
timer agrees with the change, but it cannot show a join that misses. This
check covers the edge for every cell.

A bad input fails
-----------------

.. list-table::
   :header-rows: 1

   * - Input
     - Message
     - Exit
   * - no ``final_slow.spef`` (make)
     - ``stamp.py: .../final_slow.spef is missing``
     - 2
   * - no ``final_slow.spef`` (session alone)
     - ``spare slack: .../final_slow.spef is missing or empty``
     - 1
   * - ``final_fast.spef`` in its place
     - ``... is not final.spef scaled by 1.11 for the slow corner: ... R and C times 0.89, fast corner``
     - 2
   * - release 2.0's spare report beside the new layout
     - ``the session found 40807 logic cells, 1620 tree cells and 7577 repair cells, the spare report 40648, 1678 and 8518``
     - 2
   * - a session table cut short
     - ``... has no end line, so the session did not finish``
     - 1

Not checked
-----------

- New paths through a spare flop are not timed. The cell's slack stands for
  them, which is a lower bound for the capture at the spare, since that
  capture drops the rest of the old path, unless the spare's clock arrives
  earlier than the old endpoint's by more than that rest.
- The join is the plan's model, one typical driver (``a22oi_1`` with two
  sinks), not each cell's own drive and load, and one spare at a time.
- Hold, the fast corner, the shift mode and sign-off's timing were not
  checked.
- Spares used by an ECO are not left out. These layouts have none.
- ``spare-slack`` is not among the sign-off checks of ``make signoff``.
