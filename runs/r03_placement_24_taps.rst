r03: placement at 24 taps and the spine without a centre gap
============================================================

The netlist at TAPS = 24 (38,238 cells without buffers, 611,601 um2) was
placed on the outline frozen from it, 1964.16 x 1636.74 um with a 409.19 um
keep-out and 52.91% starting utilization measured by
``scripts/check_floorplan.tcl``. Commits ``372efd1`` to ``656193b``.

The first floorplan at 24 taps kept the plan's 60 um gap between the spine's
pairs and let cells into both channels. Global routing overflowed as at 32
taps. The combiner's own cells had settled in the west corridor and used its
tracks for local wiring, and the centre gap carried the rotator-to-correlator
nets and the correlator's writes to the upper pair. Widening the gap to 90 um
drew in more nets. The gap was closed instead, so its width went to the east
corridor (293.6 um), and the west corridor was kept free of cells.

.. list-table:: Global-route overflow in tracks
   :header-rows: 1

   * - Floorplan
     - Total
     - West corridor
     - Centre gap
     - Upper band
   * - 60 um gap, cells in both channels
     - 5,767
     - 1,768
     - 2,920
     - 314
   * - west corridor and gap free of cells
     - 5,846
     - 185
     - 2,941
     - 1,950
   * - spine where the north row leaves it
     - 2,425
     - 0
     - 2,242
     - 3
   * - gap of 90 um, west corridor 30 um
     - 5,623
     - 
     - 5,320
     - 
   * - no centre gap, west corridor free of cells
     - 26
     - 0
     - none
     - 11

Timing at placement was repaired with a 0.2 ns setup margin, by sizing and
buffering only, so that equivalence of the placed netlist stays quick (34 s,
against 8 min 51 s after logic was rebuilt).

.. list-table:: Functional setup at the slow corner
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
   * - legalized without repair, functional paths
     - -0.259
     - 
   * - global placement
     - -0.369
     - -0.943
   * - legalized after repair
     - +0.636
     - 0

The worst remaining path runs inside the tracker (``tap_q[6]`` to
``timing_up``). The half-cycle writes from the correlator to the macros'
falling-edge input flops have 0.81 to 1.45 ns to spare.
