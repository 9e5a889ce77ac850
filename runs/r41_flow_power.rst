r41: the flow's own power report against sign-off
==================================================

Power recovery needs a figure that the flow can give at global route, since
a floorplan candidate should be judged before it is routed. ``make
flow-power`` now reports the workload's power on the repaired stage
databases at the typical corner, and this run compares it class by class with
sign-off's figure on both release layouts. The databases are copies of the
stages of the release run r38 (commit ``907b9f1``): release 2.0's layout for
``havel_trk32`` and release 1.5's for ``havel_trk``. Sign-off's figures are
that run's, 46.15 and 39.25 mW.

At the final stage the flow reads 39.33 mW at 32 taps and 32.85 mW at 24
taps, 6.82 and 6.39 mW below sign-off. Almost all of that lies in the flops'
internal power, which the flow's timer counts differently. Every other class
agrees within 0.11 mW.

How the report is made
----------------------

- Activity. The simulator runs the workload (``+test=workload`` at 8.0128
  ns) on the synthesized netlist with the kit's cell models, in four states,
  and writes the toggle count and high time of every net of the design to
  ``build/$(DESIGN)/power/workload.saif``. It is made once for a netlist
  and is redone when the stamp of the netlist, bench, cases, models or
  command changes. The run covers the whole workload, 305,596.7 ns at 32
  taps and 297,409.2 ns at 24, the same windows as sign-off's
  ``workload_ns``.
- Annotation. The timer's SAIF reader matches only pins, and the simulator
  writes nets, so ``scripts/flow_power.tcl`` gives each net's activity to
  every pin on the net of that name. The copies of clock gates and inverters
  that the tree stage makes (nets ``NAME_copyN``) take their original's, and
  the nets that the final stage renames between a port's register and its
  port buffer take the port's. The scan outputs, which synthesis ties low,
  are left to the timer. All other pins (tree, repair, hold and port buffers
  and their nets) take the activity that the timer propagates from there.
- Liberty. The platform's typical cell Liberty (1.20 V, 25 C, revision
  0.1.3, which sign-off reads) and the kit's typical views of both macros.
- Constraints. The functional constraints through the flow's strict loader,
  with propagated clocks.
- Parasitics by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
   * - ``3_2_repair``
     - placement estimate
   * - ``4_1_groute``
     - the stage's own guides (``4_1_groute.guide``), read into the session,
       then ``estimate_parasitics -global_routing``
   * - ``final``, ``5_*``
     - the stage's nominal extraction (``final.spef``, ``5_x.spef``)

Each stage writes ``flow_power_<stage>.txt`` in the route reports with its
instance table (the columns of sign-off's ``instances.tsv``), the activity of
every pin and the stage's netlist. ``scripts/power_breakdown.py`` breaks the
table down by unit and class with ``--table`` and ``--pins``, and
``FLOW_POWER_AGAINST`` (``--against``) sets a sign-off run's classes beside
it. ``FLOW_POWER_STAGES=4_1_groute`` reports global route alone, which needs
no later stage.

The session stops on a missing or empty input, a scope with no nets, a pin
left without activity, an annotated pin that reads back another density,
more than 1% of sequential cells without workload activity at Q (an activity
file of another netlist), or a power that is not a number or not positive.

Annotation
----------

.. list-table:: Final stage, cell pins by origin of activity
   :header-rows: 1

   * - Product
     - Nets in the file
     - Found in the layout
     - Annotated pins
     - Propagated
     - Clock
     - Constant
   * - ``havel_trk32``
     - 43,717
     - 41,070
     - 124,808
     - 55,405
     - 3,560
     - 14,321
   * - ``havel_trk``
     - 40,303
     - 38,107
     - 117,068
     - 45,905
     - 3,346
     - 11,988

The nets that are not found are synthesis buffers and inverters that repair
took out. Set pin by pin beside sign-off's activity of the final netlist,
475 of 198,094 pins differ by more than 5% at 32 taps (278 of 178,307 at
24), and the summed toggle rates agree to 0.2%. The cells whose output is
propagated carry 9.68 mW at 32 taps in the flow against 10.55 at sign-off.
Their buffers agree to 0.02 mW (8,550 cells, 7.17 against 7.19 mW), and the
tree's to 0.03 mW. The rest is 329 flops, spares and port registers, which
fall under the flop difference below.

Comparison by class
-------------------

Classes as ``scripts/power_breakdown.py`` splits them, in mW. Sign-off's
column is its instance power on the release layout.

.. list-table:: ``havel_trk32``, release 2.0's layout
   :header-rows: 1

   * - Class
     - Flow, ``3_2_repair``
     - Flow, ``4_1_groute``
     - Flow, ``final``
     - Sign-off
   * - flop clock
     - 7.584
     - 7.598
     - 7.600
     - 13.209
   * - flop data
     - 7.014
     - 6.684
     - 6.680
     - 7.953
   * - tree
     - 8.412
     - 8.238
     - 8.054
     - 7.944
   * - gates
     - 0.561
     - 0.561
     - 0.562
     - 0.610
   * - combinational
     - 9.104
     - 8.860
     - 9.043
     - 9.023
   * - macros
     - 0.177
     - 0.176
     - 0.176
     - 0.176
   * - outside
     - 4.357
     - 5.762
     - 7.215
     - 7.230
   * - total
     - 37.209
     - 37.879
     - 39.329
     - 46.146

.. list-table:: ``havel_trk``, release 1.5's layout
   :header-rows: 1

   * - Class
     - Flow, ``3_2_repair``
     - Flow, ``4_1_groute``
     - Flow, ``final``
     - Sign-off
   * - flop clock
     - 7.063
     - 7.073
     - 7.075
     - 12.290
   * - flop data
     - 6.556
     - 6.247
     - 6.318
     - 7.569
   * - tree
     - 7.667
     - 7.573
     - 7.416
     - 7.317
   * - gates
     - 0.506
     - 0.507
     - 0.507
     - 0.549
   * - combinational
     - 8.585
     - 8.396
     - 8.521
     - 8.510
   * - macros
     - 0.134
     - 0.133
     - 0.133
     - 0.133
   * - outside
     - 2.253
     - 2.762
     - 2.882
     - 2.879
   * - total
     - 32.764
     - 32.691
     - 32.852
     - 39.246

The unit table of the final stage follows the same pattern: every unit reads
lower by its flops' share (the correlator 7.80 against 9.49 mW, the
resampler 6.46 against 7.48), while the outside class and the shared tree
match (7.215 against 7.230, 4.358 against 4.303).

Cause of the difference
-----------------------

Flop internal power, -6.89 mW at 32 taps and -6.48 at 24. The flops' pin
activity, switching and leakage agree with sign-off's, but their internal
power is 0.675 of sign-off's at both tap counts (flop classes 14.28 against
21.16 mW, and 13.39 against 19.86). The breakdown's fit shows where: the
flow gives 11.4 fJ to a clock transition at a ``sg13g2_sdfrbpq_1`` against
sign-off's 20.0 fJ, and 46 against 48 fJ to an output transition. A flop
whose data and output never change (a spare) reads 2.73 uW in the flow and
5.40 uW at sign-off. The cell's Liberty puts about 10 fJ of clock-related
energy on arcs of pin Q (``related_pin : "CLK"``), which the flow's timer
charges only when Q toggles. Sign-off's figure behaves as if they were
charged at every clock edge. The flow's figure was left as the timer gives
it.

Parasitics, +0.20 mW at 32 taps and +0.21 at 24. Switching power reads 1.1%
and 1.5% above sign-off's from the flow's nominal extraction, against
sign-off's own typical one, mostly in buffers and logic. The tree's +0.11
and +0.10 mW are part of it.

Activity on propagated nets, under 0.05 mW. The buffers and tree cells
without a net of their own in the activity file agree with sign-off to 0.03
mW (above). The 64 restructured cells (``remap*``) at 32 taps get twice the
toggle rate that sign-off's simulation saw, which is worth 0.006 mW.

Stage differences. Placement estimates miss the wire that repair later
buffers, and each stage adds cells:

.. list-table:: Cells that a later stage adds, in the flow's figures
   :header-rows: 1

   * - Step
     - ``havel_trk32``
     - ``havel_trk``
   * - ``3_2_repair`` to ``4_1_groute`` (repair on global routes)
     - 805 buffers added, 1.17 mW; 145 removed, 0.14 mW; flop and logic
       switching 0.55 mW lower than by the placement estimate
     - 508 added, 0.65 mW; 63 removed, 0.07 mW; 0.48 mW lower
   * - ``4_1_groute`` to ``final`` (routing and the ECO)
     - 849 added (717 by the ECO's repair, 1.41 mW, and 124 hold buffers,
       0.09 mW), 1.53 mW in all; common cells 0.08 mW lower
     - 91 added, 0.01 mW; common cells 0.15 mW higher

The derivative's outside class therefore reads 4.36, 5.76 and 7.22 mW
through the stages against sign-off's 7.23, where the 24-tap block's reads
2.25, 2.76 and 2.88 against 2.88. The ECO's rebuffering of long nets after
routing shows only in the final stage.

Judging at global route
-----------------------

The products differ by 6.90 mW at sign-off. The flow shows 6.48 mW of that
at the final stage, 5.19 at global route and 4.45 after the tree. At
``4_1_groute`` the flow reads 8.27 mW below sign-off at 32 taps and 6.56 at
24: the flop difference, and at 32 taps also the 1.53 mW that routing and
the ECO add. A saving in wire, buffers or the tree counts at global route
about one to one. A saving of flop clock pins counts about 1.75 times more at
sign-off than the flow shows (20.0 against 11.4 fJ a clock transition).

As a check of the global-route estimate, the derivative's stage was also
estimated from a global route run in the session with the flow's layer
adjustments. That gave 0.66 mW more switching than the guides (18.22
against 17.55 mW), and 0.36 mW more at 24 taps (13.95 against 13.59). At
24 taps, where the ECO changes almost nothing, the extracted final stage
has 13.75 mW, and the switching of its outside buffers 6.44 mW against 6.48
from the guides and 6.78 from the re-route. The report keeps the guides, which are the
stage's own routes.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - ``havel_trk32``
     - ``havel_trk``
   * - Workload activity, four threads, once a netlist
     - 2 min 24 s
     - 2 min 40 s
   * - Session, ``3_2_repair``, ``4_1_groute``, ``final``
     - 6 to 8, 9 to 11, 10 to 12 s
     - 7 to 8, 8 to 10, 9 to 10 s
   * - Make target a stage, session and breakdown
     - 14, 17, 22 s
     - 16, 20, 20 s

Setting a sign-off run beside it adds about 10 s a stage.

A bad input
-----------

The session was run on the derivative's ``4_1_groute`` with bad activity,
and each run stopped with exit 1::

    missing file:   flow power of 4_1_groute: input .../power/missing.saif is missing or empty
    empty file:     flow power of 4_1_groute: input .../empty.saif is missing or empty
    wrong scope:    no nets under scope havel_trk_tb/u_dut in .../power/workload.saif
    truncated file: 1024 pins have no activity, such as {u_snap_mem.u_snap[0].u_sram.u_macro/A_DOUT[32]} ...
    24-tap file:    564 of 7189 sequential cells have no workload activity at Q, such as
                    {u_correlator.sts_ready$_DFF_PN0_} {u_correlator.tap_group[6].tap[0].acc_i[0]$_DFF_PN0_} ...

The truncated file shows why an unannotated pin stops the report: the
macros' read data pins get no activity by propagation, and would otherwise
count as zero. Through make, a missing activity file stops the stage's stamp
(``stamp.py: .../workload.saif is missing``), and a truncated instance table
stops the breakdown (``power_breakdown: unparsed line``).

Not checked
-----------

- Only the typical corner was reported. The stages ``5_1_route``,
  ``5_2_eco`` and ``5_3_shift_hold``, which the report can take by
  ``FLOW_POWER_STAGES``, were not run.
- The report ran on copies of the release databases, with make told to take
  them as they were. It has not yet run in a build folder whose stages make
  built itself.
- The flop difference was traced to the clock-related arcs of pin Q from the
  two reports' figures only. No correction is applied in the flow.
- The activity comes from a four-state run that starts unknown. Time in X is
  counted in neither state, which leaves some port inputs with about half of
  sign-off's toggles (a host port buffer's input, 0.05 against 0.09 million
  toggles a second); this was not followed further.
- The report is not part of CI.
