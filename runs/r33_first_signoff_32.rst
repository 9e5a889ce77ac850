r33: first route and sign-off of havel_trk32
============================================

The derivative's first full pass ran in a clean clone: ``make
DESIGN=havel_trk32`` through placement, tree, routes, GDS, views, power
sources and the project's own checks on ``10568d9`` (the layout of r31 and
r32), then ``signoff run signoff/havel_trk32.toml`` on ``92b4baf``, whose
later commits change only the bench, documents and records. Report excerpts
are in ``r33_reports.txt`` and the picture in ``doc/layout_havel_trk32.png``.

::

    FAIL  slack        41 of 42 items passed
            fail recovery/func/slow_1p08V_125C: -0.009452 ns (at least 0), u_rst_core.stage2$_DFF_PN0_/Q
            to u_snap_mem.u_snap[0].u_sram.macro_ren$_DFF_NN0_/RESET_B; 3 of 3033 endpoints miss, by 0.02418 ns in all
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for havel_trk32: run once with --record, and commit it
    SIGNOFF FAIL havel_trk32 (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults

Everything else passed: lock, design, bench at 32 taps, coverage (99.50%
lines, 99.06% branches), mutants (28 of 30 and 17 of 20), gate-level runs on
the synthesized and final netlists, equivalence and the RTL check,
crossings, structure, placement, grid, routing, antenna, parasitics,
corners, electrical, clocks, constraints and exceptions, power, static IR
drop (0.167%), LVS and DRC (0 markers; the DRC took 65 minutes).

.. list-table:: Worst paths by class, sign-off
   :header-rows: 1

   * - Class
     - Worst path
     - Slack (ns)
   * - recovery, func, slow
     - core reset synchronizer to the north-west macro's wrapper enables
     - -0.009
   * - clk_core setup, func, slow
     - snapshot read select to the combiner
     - +0.082
   * - lanes, setup, slow
     - lane pins to capture flops
     - +1.421
   * - clk_host setup, slow
     - host port to the write hold register
     - +12.59
   * - hold, func, fast
     - a spare flop's scan link into a tap accumulator
     - +0.104
   * - hold, shift, fast
     - scan links
     - +0.104

The recovery miss is the 24-tap block's worst path grown by the derivative's
north row: the three enables of macro 0's wrapper, at the far north-west
corner of the die, take the core reset from the synchronizer beside the
core clock's tree root at the half cycle of their falling-edge flops. The
flow's own extraction puts it at -0.084 ns, and the flow's last repair did
not reach it.

Own checks of the pass: floorplan and scan targets (r31), scan shift through
all eight chains of the placed and final netlists, four-state reset on the
RTL and the synthesized and placed netlists, and the spare report (309
islands, 3,399 spares and 1,236 ties, largest distance by kind 77 to 93 um
against reaches of 93 to 175 um) passed. The views read-back failed on one
figure::

    shift  slow_1p08V_125C  setup     4.5735   4.564     +0.0095  MISMATCH  final_worst_shift_setup.rpt

The views' shift-mode setup at the slow corner reads 9.5 ps more slack than
the final stage's, against a tolerance of 4 ps; the functional figures and
the hold figures match.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - havel_trk32
     - Release 1.5 (r27)
   * - synthesized cells, logic cells, placed cells
     - 43,070, 41,216, 56,509
     - 39,784, 38,456, 51,109
   * - die area
     - 3,950,457 um2
     - 3,214,819 um2
   * - setup, hold (ns)
     - -0.009 (recovery), +0.104
     - +0.040, +0.071
   * - power at the workload, typical (mW)
     - 45.50 (no goal)
     - 39.25 (goal 40.0)
   * - core tree, own report, slow: insertion, skew (ns)
     - 2.018, 0.283
     - 1.802, 0.219
   * - sign-off's clock latency, skew, port skew, slew
     - 1.767 ns, 0.281 ns, 0.166 ns, 103 ps
     - 1.603 ns, 0.207 ns, 0.136 ns, 110 ps
   * - lanes I and Q, slow: insertion, spread, margin (ns)
     - 0.973, 0.005, 0.960 and 0.857, 0.009, 1.012
     - 1.210, 0.003, 0.782 and 1.191, 0.018, 0.823
   * - static IR drop
     - 0.167%
     - 0.131%
   * - wire length
     - 4.10 m
     - 3.47 m

Power by unit at the workload puts the correlator first (9.73 mW), then the
resampler (7.45) and the rotator (5.74); the shared tree takes 4.41 mW and
the clock pins of the 6,995 flops 13.2 mW.

The outline is frozen with this pass: die 2177.280 x 1814.400 um, keep-out
453.600 um square in the north-east corner, 53.04% starting utilization from
677,005 um2 of synthesized cells and 1,228,946 um2 of macros (r30), zero
global-route overflow (r31) and the trees within their targets (r32).

Closure must fix
----------------

- The core reset's recovery into macro 0's wrapper enables (-0.009 ns at
  sign-off, -0.084 ns by the flow), for example by a reset buffer placed
  for the north row or by a repair stage on the routed database.
- The views' shift setup read-back at the slow corner (9.5 ps against 4 ps).
- The record: ``runs/signoff.csv`` takes the derivative's figures once it is
  closed (``make DESIGN=havel_trk32 signoff-record``).
- The die area becomes a goal in the derivative's limits, which only the
  owner of the specification's limits can add.
- ``make signoff`` signs off one product a call; release 2.0 is one clean
  run that signs off both.

Not run here: ``--release``, the metal-only trial on the derivative, and a
second clean run of the pass.
