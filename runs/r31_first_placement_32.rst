r31: first placement and global route of havel_trk32
====================================================

The derivative was placed on its outline (r30) with release 1.0's plan for
eight macros: a north row of two macros flush west with their pins south, a
spine of four back to back with no centre gap, and a south row of two plus
the phase macro. The placement includes scan flops, clock gates and spare
islands, and is timed at the slow corner with 5% OCV and the clock
uncertainty of the constraints, with ideal clocks.

.. image:: r31_placement.png
   :width: 480

Cause
-----

The first placement (``19cd03e``, no fences, single tap and read selects)
put all eight tap groups of the correlator in the upper band and most of the
tracker in the lower band. 771 nets had pins both above and below the spine.
The largest group was the tracker's select over all 32 taps of the hold
register (283 buffered nets), then the correlator's writes to the four lower
macros and the snapshot read select. The congestion map of that time showed
about 20,000 tracks over capacity, almost all in the upper-west band, but
most of it was an error of the map itself: the map took the north row's
macros for part of the spine and closed the slot between the spine's
columns, below Metal5, over the whole upper-west band. The route stage
already chose the spine as the macros clear of the north and south rows, so
only the map was wrong. With the map fixed (``5b8309b``), the same RTL and
floorplan without fences overflowed by 1,937 tracks, 1,786 of them in the
west corridor, as r02 had found for the same plan.

Fix
---

- Each tap group m, the logic whose every load lies in that group, the
  wrapper of macro m and the tracker's select among the group's four taps
  are fenced, for global placement only, into a strip in front of macro m's
  pin edge (784.5 x 75.6 um, about 35,000 um2 each). Only the chip bus and
  the weights then cross the spine for the writes.
- The tracker's tap select is written in three levels at 32 taps (group,
  band, then one 32-bit word across the spine), and the snapshot read
  select in two (a band's four macros, then one 64-bit word). Each band's
  part is fenced beside the spine in its band. At 24 taps the RTL keeps its
  single selects and the 24-tap netlist is byte-identical.
- The fences are removed after global placement, so spare insertion,
  repair, the tree and the routes work without them.

Result
------

The run on ``2af971c`` (the derivative's spare plan derived on this
placement, 274 islands) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - No fences, single selects
     - Fences, split selects
   * - Nets across the spine
     - 538 (771 in the first run)
     - 379
   * - Global-route overflow (tracks)
     - 1,937
     - 0
   * - Worst setup, legalized (ns)
     - +0.586
     - +0.615

::

    Total          2631847        545465           20.73%             0 /  0 /  0
    router summary: 0 tracks over capacity on the layers, 1 gcells listed in the report
    west corridor            0 tracks over      0 edges
    spine and halos          1 tracks over      1 edges
    Tightest area (1699.2, 1036.8) (1728.0, 1065.6) um: 110% of what detailed routing can fill

The one listed gcell lies at the mouth of the slot between the spine's
columns (864, 706); the layers carry it. The nets left across the spine are
the chip bus to the lower groups (136, buffered), the snapshot memory's
address and controls and the single select words.

Worst paths by class after legalization (slow corner, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Class
     - Worst path
     - Slack (ns)
   * - clk_core
     - snapshot macro read to its wrapper's capture flop
     - +0.61
   * - recovery
     - core reset synchronizer to a wrapper's falling-edge enable flop
     - +0.89
   * - clk_lane_i, clk_lane_q
     - lane pins to the capture flops
     - +0.89
   * - clk_host
     - host port to the write hold register
     - +12.70
   * - delay bound
     - host-to-core hold address
     - +1.83

All classes are met before the tree, so the placement is within 5% of the
period. The floorplan and scan target check passed: 53.04% utilization,
keep-out 453.6 um, pins on their sides, eight chains within one domain each
(1,206 or 1,207 flops on the five core chains, 443 on each lane, 75 on the
host chain).

Not checked here: the congestion map is the global router's report, not a
detailed route; the picture shows cells, not wires.
