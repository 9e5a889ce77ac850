r07: closure layout
===================

This record covers the layouts between r06 and the release run. Each layout
was built by ``make route-views route-power route-reports scan-final`` in a
build folder of its own, and judged by ``signoff run --only`` on slack,
electrical and clocks (routing and antenna on the last). The last layout, at
``afae9e1``, is the one that the release run rebuilds from a clean checkout.

Core clock tree
---------------

In r06 one snapshot-write clock buffer above the spine drove leaves on both
sides, with about 2.4 mm of net. The tree stage now copies each clock gate and
each inverter on the core clock once per band (north and south of the spine's
middle at y = 817.7 um, and the corridor east of x = 1650.4 um), hangs every
leaf on the copy of its own band, and holds the copies. A tap that would cross
the spine stops the stage. The own clock report walks every leaf of the core
tree (4,923 flops, 7 macro clock pins, 115 clock-gate clock pins) at both
corners::

    clock       corner  flops macros  gates       min      mean       max insertion     skew
    clk_core    slow    4923      7    115     1.548     1.675     1.758     1.868    0.210
    clk_core    fast    4923      7    115     0.671     0.736     0.780     0.836    0.109

The earliest core leaf is the phase macro's clock pin (1.548 ns at the slow
corner), which the flow's skew counts and sign-off's ``clock_skew_ns`` does not,
since sign-off spreads the late arrivals of registers only. Both read the same
4,923 flops. Sign-off gives 0.193 ns, against 0.677 ns in r06.

Global-route overflow
---------------------

r04 and r05 started detailed routing with 6 and 1 gcell edges over the
adjusted capacity, at the spine's east end and in the 2.24 um slot between
the spine's macro columns. The slot is now closed to Metal2 through Metal4,
the rows across the spine's pin edges give up Metal3, and a cell-free lane
30 um wide runs east of the spine (x = 1660.4 to 1690.4 um). The global-route
stage parses the router's summary and stops the chain on any overflow. The
last passes of the router read::

    [INFO GRT-9038] Overflow: 8 tracks on 8 gcell edges, 7 edges short of tracks.
    [INFO GRT-9038] Overflow: 4 tracks on 4 gcell edges, 1 edges short of tracks.
    overflow: 0 tracks on 0 gcell edges

Setup at sign-off
-----------------

With the slot closed, the snapshot read select of the upper macros reaches the
combiner round the spine's east end. The first layout with zero overflow
(``9b9efd1``) failed sign-off's slack at -0.316 ns, from ``u_snap_mem.macro_sel_data[2]`` to ``u_combiner.high_q[10]``.
A NAND2 of the read select drove 441 fF with a 2.16 ns edge at sign-off.

Two causes were found in the flow's extraction, and each was fixed in the
stage that made it:

- The platform's wire estimates leave 2 ohm on every cut layer in the
  database, and the routed extraction took its via resistance from there.
  The technology LEF gives 20 ohm for Via1 to Via4. Routed stages now set the
  LEF's cut resistances before extracting (``f1cd8e3``). Sign-off's slack on
  the same path then read -0.160 ns, with 407 fF on the NAND2.
- The flow timed the routed slow corner on nominal parasitics, while sign-off
  takes maximum RC there and minimum RC at the fast corner, about 11% from
  nominal. The routed stages and the final reports now read the nominal SPEF
  scaled by 1.11 at the slow and 0.89 at the fast corner (``6415b36``). The
  ECO round then saw the path at -0.415 ns and mended it with 11 resizes and
  8 buffers. On the same path the flow's timing at maximum RC read -0.221 ns where
  sign-off read -0.160 ns, so the scaled parasitics err on the safe side.

The ECO round first repaired setup to a margin of 0, which left sign-off at
+0.055 ns. It now keeps the 0.1 ns margin of the repairs before routing
(``afae9e1``), which took 8 more resizes.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - first layout with zero overflow
     - via resistance
     - maximum RC, margin 0
     - maximum RC, margin 0.1 (``afae9e1``)
   * - global-route overflow (edges)
     - 1
     - 0
     - 0
     - 0
     - 0
   * - own setup, slow, after the ECO (ns)
     - +0.283
     - not kept
     - +0.279
     - +0.068
     - +0.154
   * - sign-off setup (ns)
     - +0.283
     - -0.316
     - -0.160
     - +0.055
     - +0.200
   * - sign-off hold (ns)
     - +0.099
     - +0.068
     - +0.068
     - +0.068
     - +0.068
   * - own core skew, slow (ns)
     - 0.53
     - not kept
     - 0.196
     - 0.210
     - 0.210
   * - sign-off ``clock_skew_ns``
     - 0.677
     - not run
     - 0.192
     - 0.193
     - 0.193

Own figures before ``6415b36`` are on nominal parasitics, later ones at
maximum RC, so the columns differ in what the flow measures as well as in the
layout. The own figures of ``9b9efd1`` were not kept.

Lanes
-----

The lane capture report on the last layout, at maximum RC for the slow corner
and minimum RC for the fast one::

    lane corner flops  insertion   spread    setup     hold   margin
    I    slow     24      1.240    0.003    1.559    0.837    0.837
    Q    slow     24      1.085    0.013    1.540    0.870    0.870
    I    fast     24      0.555    0.002    1.422    1.157    1.157
    Q    fast     24      0.464    0.006    1.387    1.196    1.196

What limits the margin
----------------------

The worst setup path at the slow corner is still the snapshot read select
round the spine (+0.154 ns by the flow's timing), whose NAND2 drives about 1.7 mm of
wire. Its cells were last changed by the ECO. The next setup paths, into the
snapshot macros' data inputs and the register read hold, have +0.35 ns and
more. Hold is limited by the shift mode at the fast corner (+0.060 ns by the flow's
timing, +0.068 ns by sign-off) on ``scan_in[7]`` into the host chain's first
flop, behind its port buffer.

Not checked here
----------------

These layouts had no DRC, LVS, gate-level simulation, power or IR run. The
release run makes them on the same flow.
