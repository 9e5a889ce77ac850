r23: first layouts of the metal-only ECO 2
==========================================

These runs applied the gate-level list of release 1.4 to a copy of the
rebuilt release 1.3 database (final DEF MD5 ``72ed91e1…``, checked by make)
with ``make eco-layout eco-final``. The list's nets are routed in a scratch
session in which every other net is held as special wiring, and their wires
are spliced into the edited DEF.

First attempt
-------------

The scratch route stopped at pin access::

    [ERROR DRT-0073] No access point for spare_c24r13_and0/X (sg13g2_and2_2).
    1 pins have none ... Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

The output of the AND in island ``c24r13`` lies under a Metal2 wire of net
``_1728_``, which the release route ran straight over the unused pin. A full
re-route moves such a wire (``_1728_`` was one of the five neighbours that
the earlier scratch trial re-routed), but a held net cannot move. The AND of
island ``c24r12`` was tried next and failed the same way under ``net2234``.
A listing of the Metal2 wires over every spare output in the sequencer's
islands, from the release DEF, showed island ``c24r13``'s multiplexer with a
free output track; the list takes it as the AND (S and A1 the two terms, A0 left on its low
tie). The list marks that input with ``eco_keep_tie`` so the spare report
accepts it, and the change touches one more tie net.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Scratch full route (earlier trial)
     - Held-net route and splice
   * - nets touched by the list
     - 30
     - 31
   * - nets re-routed against release 1.3
     - 35
     - 31
   * - router, wiring and antenna faults after read-back
     - 0
     - 0
   * - cells unchanged (fill included)
     - 144,997
     - 144,997

The read-back compares the spliced DEF with the release's net by net::

    nets in the release: 48546
    nets in the ECO: 48556
    nets touched by the change: 31
    nets changed: 31
    nets added: 10
    RESULT: PASS

The comparison fails when given the release DEF as its own ECO (31 touched
nets unchanged) and when one untouched net's wire is moved by one track.

The changed paths keep their slack in both modes at both corners. The worst
is the CIR_BAD next state at +2.851 ns (functional, slow), and the worst hold
+0.198 ns (fast). The cone proof passed for the three changed registers and
5,886 registers agreed on random words.

Views read-back
---------------

The views' constraints first read back 0.058 ns more slow hold and 0.025 ns
more fast hold than the final stage. They had been written with one corner
loaded, so the port budgets named the register nearest the slow corner's
mean arrival, which on the ECO layout was a correlator register 14 ps away
from release 1.3's choice and with a shorter common clock path to the
combiner's output registers. The constraints are now written with both
corners loaded, as the final stage times them, and read back within 1 ps on
both layouts.
