r18: first layouts with spare islands
=====================================

The folded RTL (release 1.2's function) was laid out again with the spare
stage between global placement and scan stitching. Each layout below went
through placement and global routing, and the last one to GDS.

.. list-table::
   :header-rows: 1

   * - Layout
     - Islands
     - Result
     - Cause and fix
   * - 200 um grid, before the derivation
     - 62 of 14 spares and 5 ties
     - routed: setup +0.166 ns, hold +0.097 ns (own final reports), 0
       overflow
     - the provisional 200 um came from wire RC; the plan's reach of a spare
       against the wrappers' read capture is 96 um for the tightest kind,
       which sets a 70 um grid (``scripts/spare_plan.py``)
   * - 70 um diamond grid
     - 258 of 11 spares and 4 ties
     - global route 2 tracks over on 2 gcell edges at the spine's top pin
       edge; ``spare-check`` failed on a repair buffer at the east edge
       103 um from its nearest spare
     - the buffer was placed by repair after the islands, in the east
       corridor's white space. An ECO joins the gates either side of a
       repair buffer, so the report leaves buffers and inverters named by
       repair out of the distance, as it does clock tree cells.
   * - the same with 45 um in front of the pin edges
     - 271
     - 1 track over; 22 logic cells out of reach, whose islands found no
       place within the wider band
     - the band went back to 30 um
   * - islands over every free site, not only logic
     - 315
     - not routed: 4,725 cells, a fifth more than coverage of the logic
       needs
     - dropped for the report's rule above
   * - 70 um, 30 um band, island rows taken downward from the aim
     - 258
     - the port buffer stage stopped (ODB-0370): ``scan_en``'s port net
       still reached a spare flop's SCE, held since the tree
     - the stage clears and restores the hold while it moves a pin, as
       every later repair step does
   * - the same, rerun
     - 258
     - 0 overflow, routed to GDS, all own checks pass
     - this layout is signed off as r19

The spare stage found a place for every island, none on a crowded gcell,
and left no logic cell farther than 74.3 um from an island's centre (97
cells that global placement had left over macros were moved to their edges
by legalization and are covered there). The spare report of the final
layout gives the largest distance of each kind::

    kind  cell             spares   largest     limit result
    nand  sg13g2_nand2_2      258      83.3     103.0 pass
    aoi   sg13g2_a21oi_2      258      78.8      96.0 pass
    xor   sg13g2_xor2_1       258      82.2      92.0 pass
    mux   sg13g2_mux2_1       258      85.1      92.0 pass
    flop  sg13g2_sdfrbpq_1    258      78.2     175.0 pass
    2580 gates,  4902 inputs,   0 not on a tie net of their own island
    2580 gates,   0 outputs that are not floating
    RESULT: PASS

All 258 spare flops sit on leaves of the core tree (``clkbuf_leaf_*``),
held after the tree, and on the five core chains, which grew from 984 or
985 flops to 1,035 to 1,037. The scan shift passed through every chain of
the placed and final netlists, and the floorplan and scan target check, the
four-state reset check of the placed netlist and the views read-back
passed.

.. list-table:: Against release 1.2 (own final reports, maximum and minimum RC)
   :header-rows: 1

   * - Figure
     - Release 1.2 (r15)
     - r18
   * - worst setup, functional, slow
     - +0.108 ns
     - +0.124 ns
   * - worst hold, functional, fast
     - +0.097 ns
     - +0.070 ns
   * - core insertion, slow and fast
     - 1.797, 0.808 ns
     - 1.837, 0.808 ns
   * - core skew, slow and fast
     - 0.227, 0.119 ns
     - 0.208, 0.087 ns
   * - design area, utilization
     - 1,701,676 um2, 56%
     - 1,757,066 um2, 57%
   * - global route overflow
     - 0
     - 0

The worst setup path is now the snapshot read select that runs round the
spine to the combiner (``u_snap_mem.macro_sel_data[0]`` to
``u_combiner.high_q[12]``). The worst hold paths are the CIR data outputs
through their port buffers, whose hold counts from the core tree's mean
arrival at the port registers, which the 258 spare sinks moved.
