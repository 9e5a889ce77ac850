Runs
====

Each row is one run of the flow. WNS and TNS are setup at the slow corner in
the functional mode, hold the worst of every mode at the fast corner, overflow
in global-route tracks. The rows of r07 to r09, r12, r13, r15 to r17 and r19 on give sign-off's slack,
r10 and r11 the flow's at maximum and minimum RC. From r10 on, the stage
column gives sign-off's power at the workload.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01
     - dcb26b7
     - synthesis
     - +0.27 (estimate)
     - 0
     - not timed
     - 
     - 
     - 689,294
   * - r02
     - 2231fb4
     - global placement
     - -0.704
     - -3.53
     - not timed
     - 6,665
     - 
     - 2,058,621 with macros
   * - r03
     - 656193b
     - global placement
     - +0.636
     - 0
     - not timed
     - 26
     - 
     - 611,601 at synthesis
   * - r04
     - be8fc2b
     - GDS, whole sign-off
     - +0.395
     - 0
     - +0.094
     - 6 edges
     - 0 router
     - 775,710
   * - r05
     - 7e2c740
     - GDS, whole sign-off, ECO
     - +0.283
     - 0
     - +0.099
     - 1 edge
     - 0
     - 772,239
   * - r06
     - 6aa0414
     - GDS, whole sign-off on the ECO layout
     - +0.283
     - 0
     - +0.099
     - 1 edge
     - 0
     - 772,239
   * - r07
     - afae9e1
     - GDS, sign-off slack, electrical, clocks, routing, antenna
     - +0.200
     - 0
     - +0.068
     - 0
     - 0 router
     - 1,700,649 with macros (flow)
   * - r08
     - c116a9f
     - clean checkout, whole sign-off, figures recorded
     - +0.200
     - 0
     - +0.068
     - 0
     - 0
     - 771,907
   * - r09
     - 0a46ba9
     - release 1.0, clean checkout, ``make signoff`` with the release bars
     - +0.200
     - 0
     - +0.068
     - 0
     - 0
     - 771,907
   * - r10
     - 0a22b9f
     - GDS, sign-off power 41.33 mW (tree sized by load)
     - +0.142
     - 0
     - +0.087
     - 0
     - 0 router
     - 1,693,364 with macros (flow)
   * - r11
     - 9373dea
     - GDS, sign-off power 37.05 mW (accumulator, buffer and launch gates)
     - +0.108
     - 0
     - +0.097
     - 0
     - 0 router
     - 1,701,525 with macros (flow)
   * - r12
     - 04d8c41
     - whole sign-off of the r11 layout, figures recorded, 37.05 mW
     - +0.181 (recovery)
     - 0
     - +0.105
     - 0
     - 0
     - 772,784
   * - r13
     - ede7ccf
     - release 1.1, clean checkout, ``make signoff`` with the release bars,
       37.05 mW
     - +0.181 (recovery)
     - 0
     - +0.105
     - 0
     - 0
     - 772,784
   * - r14
     - 297f9e2, 5aed758
     - release 1.2 ECO stage, trials 1 and 2 on the release 1.1 database;
       trial 1 failed equivalence
     - +0.106 (flow)
     - 0
     - +0.097 (flow)
     - 0
     - 0 router
     - 
   * - r15
     - f669d20, 4f3441c
     - release 1.2 recording sign-off; the first failed equivalence, the
       second ended in SIGNOFF PASS, 37.05 mW
     - +0.180 (recovery)
     - 0
     - +0.105
     - 0
     - 0
     - 772,934
   * - r16
     - c5e3673
     - release 1.2, clean checkout, ``make signoff``: release 1.1 and the
       ECO layout both signed off with the release bars, 37.05 mW
     - +0.180 (recovery)
     - 0
     - +0.105
     - 0
     - 0
     - 772,934
   * - r17
     - 5b31182
     - release 1.2, clean checkout, ``make signoff`` with the ECO's reset
       check: both names signed off with the release bars, 37.05 mW
     - +0.180 (recovery)
     - 0
     - +0.105
     - 0
     - 0
     - 772,934
   * - r18
     - 4713112 to 2e004f4
     - release 1.3, first layouts with spare islands: 62 islands on a
       provisional grid, then 258 on the derived 70 um grid; global route 0
       overflow after two layouts over by 1 and 2 tracks
     - +0.124 (own report)
     - 0
     - +0.070 (own report)
     - 0
     - 
     - 
   * - r19
     - 0cb891d (layout of r18)
     - release 1.3, whole sign-off of the spare layout with ``--record``:
       SIGNOFF PASS, 39.05 mW
     - +0.225 (setup)
     - 0
     - +0.103
     - 0
     - 0
     - 828,324
   * - r20
     - 5b31182
     - release 1.2 rebuilt from its own commit without the lock:
       ``make signoff``, both names signed off, both final DEFs equal to
       r13's and r15's
     - +0.180 (recovery)
     - 0
     - +0.105
     - 0
     - 0
     - 772,934
   * - r21
     - 5cc705c, copy of r19
     - metal-only trial from island c13r20 (AND, flop, OR): frozen with the
       base layers kept, timing, electrical, LVS and DRC pass, 8 nets
       re-routed
     - +0.225 (setup)
     - 0
     - +0.103
     - 
     - 0
     - 828,324
   * - r22
     - 5cc705c
     - release 1.3, clean checkout, ``make signoff``: SIGNOFF PASS with the
       release bars, 39.05 mW
     - +0.225 (setup)
     - 0
     - +0.103
     - 0
     - 0
     - 828,324
   * - r23
     - 1f3e567
     - first ECO 2 layouts: pin access shut by held wires, the multiplexer as AND, 31 nets re-routed exactly as listed
     - +0.225 (setup)
     - 0
     - +0.103
     - 
     - 0
     - 828,324
   * - r24
     - 1f3e567
     - release 1.4 ECO, recording sign-off: SIGNOFF PASS havel_trk_eco2 (30 passed), 39.05 mW
     - +0.225 (setup)
     - 0
     - +0.103
     - 
     - 0
     - 828,324
   * - r25
     - 3ae75ca
     - release 1.4, clean ``make signoff``: SIGNOFF PASS for havel_trk and havel_trk_eco2
     - +0.225 (setup)
     - 0
     - +0.103
     - 0
     - 0
     - 828,324
   * - r26
     - 5d3546d
     - folded RTL against release 1.4's patched RTL at 24 taps: EQUIVALENT
     - 
     - 
     - 
     - 
     - 
     - 
   * - r27
     - 730be76, 434bf29
     - release 1.5: recording run (mutants 0 of 30, top named by a macro), then clean ``make signoff``: SIGNOFF PASS, 39.25 mW
     - +0.040 (recovery)
     - 0
     - +0.071
     - 0
     - 0
     - 832,329
   * - r28
     - 3ae75ca
     - release 1.4 rebuilt without the lock: SIGNOFF PASS for both names, both final DEFs at their checksums
     - +0.225 (setup)
     - 0
     - +0.103
     - 0
     - 0
     - 828,324
   * - r29
     - b871f9c
     - bench, coverage and mutants at 24 and 32 taps: all twelve runs pass at both counts
     - 
     - 
     - 
     - 
     - 
     - 
   * - r30
     - 19cd03e, 46708c3
     - havel_trk32 first synthesis and outline (40,718 and 41,218 cells)
     - +0.28 (estimate)
     - 0
     - not timed
     - 
     - 
     - 677,005 at synthesis
   * - r31
     - 2af971c
     - havel_trk32 first placement and global route, fences by tap group and split selects
     - +0.615
     - 0
     - not timed
     - 0
     - 
     - 1,905,951 with macros, at synthesis
   * - r32
     - 10568d9
     - havel_trk32 first clock trees, repaired
     - +0.322
     - 0
     - +0.101
     - 
     - 
     - 
   * - r33
     - 10568d9, 92b4baf
     - havel_trk32 first route and whole sign-off: SIGNOFF FAIL (slack, record), 45.50 mW
     - -0.009 (recovery)
     - -0.024
     - +0.104
     - 0
     - 0
     - 930,854
   * - r34
     - 6306fd6
     - bench at 24, 28 and 32 taps with case tap_select: all twelve runs pass at each count; 1022 of 1024 select bits caught at 32 taps
     - 
     - 
     - 
     - 
     - 
     - 
   * - r35
     - 8f83ec8
     - havel_trk32 closure layout with the core reset branch, flow's own figures; views read back a corner
     - +0.275 (recovery +1.112)
     - 0
     - +0.085
     - 0
     - 
     - 940,688
   * - r36
     - 8f83ec8
     - havel_trk32 recording sign-off: SIGNOFF PASS (29 passed), 46.15 mW
     - +0.533 (recovery +1.175)
     - 0
     - +0.099
     - 0
     - 0
     - 940,688
   * - r37
     - df820bf
     - havel_trk32 metal-only trial on a copy: 0 cells changed, 9 nets re-routed, partial sign-off passes
     - +0.533
     - 0
     - +0.099
     - 
     - 0
     - 940,688
   * - r38
     - 907b9f1
     - release run of release 2.0: SIGNOFF PASS havel_trk (30 passed) and havel_trk32 (30 passed), 52 minutes
     - +0.040 / +0.533
     - 0
     - +0.071 / +0.099
     - 0
     - 0
     - 832,329 / 940,688
   * - r39
     - 387e0c8, 4ca98e3
     - bench with STS 2 of tap_select: 1024 of 1024 select bits caught at 32 taps; all twelve runs pass at 24, 28 and 32 taps
     - 
     - 
     - 
     - 
     - 
     - 
   * - r40
     - 907b9f1
     - both release layouts (r38) by net group: chip bus 645.1 mm and 6.34 mW at 32 taps, 16.6 mm and 1.44 mW at 24
     - 
     - 
     - 
     - 
     - 
     - 
   * - r41
     - 907b9f1
     - the flow's power at typical on release layouts: 39.33 mW (32 taps) and 32.85 mW (24) against sign-off's 46.15 and 39.25
     - 
     - 
     - 
     - 
     - 
     - 
   * - r42
     - 4831075, c5d4aa8
     - derivative floorplan candidates at global route: release candidate 33.68 mW by the flow at global route, zero overflow
     - +0.44 (global route)
     - 0
     - +0.098
     - 0
     - 
     - 
   * - r43
     - c5d4aa8
     - spare slack on the derivative's layouts: 1,725 cells miss a kind at their nearest island
     - +0.124 (flow)
     - 0
     - 
     - 
     - 
     - 
   * - r44
     - c5d4aa8, bde5b6a
     - derivative release 2.1 layout and recording sign-off: SIGNOFF PASS (29 passed), 40.73 mW
     - +0.207
     - 0
     - +0.092
     - 0
     - 0
     - 924,968
   * - r45
     - bde5b6a
     - havel_trk32 metal-only trial on a copy: 0 cells changed, 8 nets re-routed, partial sign-off passes (DRC not run)
     - +1.402 (changed path)
     - 0
     - +0.189 (changed path)
     - 
     - 
     - 
   * - r46
     - 3718587
     - release run of release 2.1: SIGNOFF PASS havel_trk (30 passed) and havel_trk32 (30 passed), 55 minutes
     - +0.040 / +0.207
     - 0
     - +0.071 / +0.092
     - 0
     - 0
     - 832,329 / 924,968
   * - r47
     - 4548b39, 84f06bd
     - release 2.2 layouts of both products from the mended RTL and their recording sign-offs: SIGNOFF PASS havel_trk (29 passed, 39.22 mW) and havel_trk32 (29 passed, 41.72 mW)
     - +0.114 / +0.238
     - 0
     - +0.063 / +0.100
     - 0
     - 0
     - 834,103 / 934,948
   * - r48
     - 84f06bd
     - release run of release 2.2: SIGNOFF PASS havel_trk (30 passed) and havel_trk32 (30 passed), 24 minutes
     - +0.114 / +0.238
     - 0
     - +0.063 / +0.100
     - 0
     - 0
     - 834,103 / 934,948
