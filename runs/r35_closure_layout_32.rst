r35: closure layout of havel_trk32
==================================

The derivative's first sign-off (r33) missed on one class, the core reset's
recovery into the three falling-edge enables of macro 0's wrapper. This run
reads that path, designs the core reset's distribution for the derivative,
splits the gap between the flow's and sign-off's figures on this class, and
makes the views' constraints equal to the final stage's. The layout was
rebuilt in a clean clone of ``8f83ec8`` with ``make
DESIGN=havel_trk32 place route-final route-power route-views views-readback
route-reports``.

The recovery path in r33
------------------------

A clean rebuild on ``ce86324``, whose RTL and flow are r33's, gave r33's
figures again, with the flow's worst recovery at -0.084 ns on
``u_snap_mem.u_snap[0].u_sram.macro_ren``.
The synchronizer had been placed by the placer alone: ``stage1`` at (1175,
1206) in the upper band and ``stage2`` at (1044, 590) in the lower band, 750
um apart across the spine. The reset then left the lower band eastwards,
climbed the lane beside the spine's east end, crossed the upper band
westwards and turned north to macro 0, about 3.3 mm in all. Repair had
buffered the whole 6,000-load reset net for slew, and this branch of it
held 22 buffers at about 130 um apart, every one sized up to ``buf_16``.

.. list-table:: Worst recovery path, flow's own extraction, slow corner (ns)
   :header-rows: 1

   * - Segment
     - r33 layout, macro 0
     - closure layout, macro 6
   * - launch clock at ``stage2``
     - 1.984
     - 1.771
   * - clock to Q and bypass mux
     - 0.636
     - 0.605
   * - distribution to the leaf
     - 2.744 (22 buffers, about 3.3 mm)
     - 1.689 (11 buffers, about 1.9 mm)
   * - capture clock after the falling edge
     - 1.660
     - 1.569
   * - uncertainty, pessimism, recovery time
     - -0.386
     - -0.398
   * - slack
     - -0.084
     - +1.112

In the r33 path the wire's own delay at the buffer inputs was 0.19 ns and
the cells took 2.78 ns, mux included. The cells' delay was mostly the
charging of the wire between them, so the length of the route, not its
buffering, set the delay. The half cycle of the falling-edge flops leaves
4.006 ns, from which the capture clock arrives 0.3 ns earlier than the
launch clock and the uncertainty and recovery time take 0.39 ns.

The distribution
----------------

``flow/2_1_global.tcl`` now designs the core reset for the eight-macro
floorplan after global placement (the section "Core reset to the
falling-edge enables", run only with eight snapshot macros).

- The two synchronizer stages and the bypass mux are placed together just
  east of the cell-free lane beside the spine, at the spine's mid height
  (1696, 905). That point is the one from which both bands are reached
  without crossing the spine, since SRAMs block Metal1 to Metal4 and Metal5
  runs across them only east to west. The path from the pin to the
  synchronizer, which the constraints bound to one core period, keeps
  6.82 ns of slack.
- The 27 falling-edge flops (three in each snapshot wrapper and three in the
  phase wrapper) are found through synthesis's reset buffers and inverters,
  with their polarity checked, and moved to a branch of their own, driven
  from the bypass mux by a ``buf_16``.
- The branch is a trunk of ``buf_16`` up and down the corridor east of the
  spine, with a tap at each leaf row's height, and a row of ``buf_8``
  westwards along each leaf row to the wrapper. Buffers stand at most 250
  um apart, the last one at its wrapper's flops. There are 42 buffers.
- The branch's cells and nets are held (dont_touch), so repair leaves them
  as planned. The other 6,000 loads keep repair's tree, with a full cycle.

A deassertion stage by each wrapper was the alternative. It would add a
register to the RTL for the derivative only, change the reset release by a
cycle for those flops, and need its own test bypass and scan handling. The
path showed that the route, not the synchronizer's timing, was the cause,
and a planned route closes it with over a nanosecond to spare.

.. list-table:: Recovery to the falling-edge enables, flow's extraction, slow (ns)
   :header-rows: 1

   * - Wrapper
     - r33 layout
     - closure layout
   * - macro 0 (north-west)
     - -0.084
     - +1.274
   * - macro 6 (south-west, now the worst)
     - +0.137
     - +1.112
   * - macro 1
     - -0.001
     - +1.677

The shift mode takes the same branch from the reset pin through the bypass,
with 20 ns of half cycle, and its worst setup rose from +4.56 to +6.35 ns.

The gap between the flow and sign-off
-------------------------------------

On this class the flow's figure had been 75 to 80 ps worse than
sign-off's at both tap counts. The split below times the worst recovery
endpoint in the flow's own session with ``scripts/timing_inputs.tcl``: with
the kit's cell Liberty and the flow's parasitics (the flow's figure), with
sign-off's cell Liberty, and with sign-off's Liberty and sign-off's own slow
SPEF. Sign-off's report is set beside them, and ``scripts/path_segments.py``
splits each report. The 24-tap layout is release 1.5's (in a clone of its own,
final DEF at release 1.5's checksum, with ``signoff run
signoff/havel_trk.toml --only slack``); the derivative's is this run's
closure layout with the recording sign-off r36::

    24 taps, u_snap[2] macro_wen
    segment (ns)                                flow  signoff_lib     signoff
    launch clock at the synchronizer          1.7287      1.7062      1.6823
    clock to Q and bypass mux                 0.5944      0.5881      0.5833
    distribution to the leaf                  2.8426      2.8228      2.8221
    capture clock after the falling edge      1.5461      1.5713      1.5456
    uncertainty                              -0.2400     -0.2400     -0.2400
    reconvergence pessimism                   0.0243      0.0246      0.0249
    recovery time                            -0.2094     -0.2093     -0.2089
    slack                                    -0.0383      0.0359      0.0403

    32 taps, u_snap[6] macro_wen
    segment (ns)                                flow  signoff_lib        both     signoff
    launch clock at the synchronizer          1.7709      1.7532      1.7308      1.7314
    clock to Q and bypass mux                 0.6049      0.5978      0.5918      0.5915
    distribution to the leaf                  1.6890      1.6773      1.6729      1.6765
    capture clock after the falling edge      1.5689      1.5849      1.5659      1.5658
    uncertainty                              -0.2400     -0.2400     -0.2400     -0.2400
    reconvergence pessimism                   0.0444      0.0450      0.0447      0.0447
    recovery time                            -0.2028     -0.2027     -0.2026     -0.2027
    slack                                     1.1121      1.1653      1.1788      1.1748

The two part mainly at the timing arcs. The flow reads the kit's cell
Liberty (``libs.ref``, revision 0.1.4), and sign-off reads the flow
platform's copy of revision 0.1.3. With sign-off's Liberty the flow's figure
gains 74 of the 78 ps at 24 taps and 53 of the 63 ps at 32. The newer
revision is slower on the launch clock's tree and on the reset's mux and
buffers, and a little faster on the capture clock's tree.

The rest is the parasitics. Sign-off makes its slow corner from the nominal
extraction with capacitance times 1.12 and resistance as extracted, while
the flow scales both by 1.11. On the closure layout the flow's slow SPEF
holds 10.6% more resistance and 0.8% more capacitance in total than
sign-off's, and reading sign-off's SPEF gains the class 13.5 ps at 32 taps:
10 ps on the data path, while the launch and capture clocks both come about
20 ps earlier and nearly cancel. A residue of 4 ps (32 taps) lies in the
distribution, where sign-off's delay is longer with the same Liberty and
parasitics.

The flow keeps the kit's current Liberty revision for every stage, so it
repairs against the slower of the two, and a layout that closes in the flow
closes against both revisions. It is pessimistic for that reason, not
wrong. Its resistance scaling is pessimistic by the 13.5 ps above. Moving
either to sign-off's would change release 1.5's repairs and so its final
DEF, which stays frozen. On the derivative's closure layout the class has
over a nanosecond by both figures, so no margin rests on the gap.

Views' read-back
----------------

In r33 the views' shift setup at the slow corner read 9.5 ps more than the
final stage. The worst shift setup path starts at ``rst_core_n``, whose
input delay counts from the register nearest the mean clock arrival. The
views' constraints were written in one session with both corners loaded,
where that register is chosen over both corners, while the final stage's
worst-path reports and sign-off time each corner in a session of its own
and choose that corner's register.

The views' constraints are now written a file and a session for each mode
and corner (``havel_trk32_<mode>_<corner>.sdc``), and the read-back reads
each corner's file. The final stage's slack report, which times both
corners in one session, is no longer a reference. Two one-corner worst-path
runs stand in for its two figures (functional setup at the fast corner,
hold at the slow one). On release 1.5's layout that report's slow hold
(+0.307 ns) was 30 ps above the one-corner figure (+0.277 ns) for the same
reason::

    mode   corner           check  views SDC  final  difference  verdict  final report
    func   slow_1p08V_125C  setup     0.2754  0.275     +0.0004  match    final_worst_func_setup.rpt
    func   slow_1p08V_125C  hold      0.3280  0.328     +0.0000  match    final_worst_func_hold_slow.rpt
    func   fast_1p32V_m40C  setup     1.3012  1.301     +0.0002  match    final_worst_func_setup_fast.rpt
    func   fast_1p32V_m40C  hold      0.0922  0.092     +0.0002  match    final_worst_func_hold.rpt
    shift  slow_1p08V_125C  setup     6.3480  6.348     +0.0000  match    final_worst_shift_setup.rpt
    shift  fast_1p32V_m40C  hold      0.0855  0.085     +0.0005  match    final_worst_shift_hold.rpt
    PASS: 6 figures within tolerance

On r33's layout the new views read shift setup at slow within 0.1 ps of the
final stage, and on release 1.5's layout all six figures agree within 0.5
ps. With the fast SPEF copied over the slow view the check fails on three
figures (slow setup +156 ps, slow hold +5.5 ps, shift setup +192 ps).

Other classes
-------------

.. list-table:: Flow's own figures, final layout (ns)
   :header-rows: 1

   * - Class
     - r33
     - closure
   * - worst setup, func, slow
     - -0.084 (recovery)
     - +0.275 (tracker's tap 3 to its timing register)
   * - hold, func, fast
     - +0.092
     - +0.092
   * - hold, shift, fast
     - +0.088
     - +0.085
   * - setup, func, fast
     - +1.330
     - +1.301
   * - core insertion and skew, slow
     - 2.018, 0.283
     - 1.976, 0.261
   * - core insertion and skew, fast
     - 0.895, 0.144
     - 0.870, 0.123
   * - lane I insertion, spread, margin, slow
     - 0.973, 0.005, 0.960
     - 0.889, 0.001, 0.980
   * - lane Q insertion, spread, margin, slow
     - 0.857, 0.009, 1.012
     - 0.861, 0.022, 1.008
   * - global route overflow
     - 0
     - 0

The snapshot read select into the combiner, r33's worst core path at
sign-off (+0.082 ns), is no longer among the five worst setup paths of the
flow (the fifth has +0.357 ns).

Not done here
-------------

- The first closure layout named the branch's nets like its buffers, and
  sign-off's crossing check could not read the final netlist (a wire and a
  cell of one name). ``8f83ec8`` renames the nets; the layout is otherwise
  the same (same slack and figures).
