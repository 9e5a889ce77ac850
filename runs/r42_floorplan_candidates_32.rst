r42: floorplan candidates of havel_trk32 for power
==================================================

Release 2.0's derivative draws 46.15 mW at the workload, and the chip bus
alone takes 6.34 mW of it with 645 mm of wire (r40). Its floorplan fenced
each tap group into a strip in front of its macro, in both bands, so each of
the 160 chip registers reached eight strips 784 um long on both sides of
the spine. The candidates below keep the outline, keep-out, pins, macros and
power grid of release 2.0, and change only what stands in the derivative's
settings file (``flow/settings_havel_trk32.tcl``) and the placement fences.
Each was taken to the second global route, after repair, on its own build
folder. Zero overflow there was the condition before a candidate counted. A
candidate with overflow was stopped there, and its picture and congestion
report were read before the next run.

Power is the flow's own report (r41) at the typical corner with sign-off's
Liberty revision and the workload's activity, on the repaired databases:
after the tree (``3_2_repair``), at global route (``4_1_groute``, from the
stage's guides) and after routing (``final``). The flow reads about 6.8 mW
under sign-off at both tap counts, nearly all of it in the flops' clock pins
(r41), so it judges changes of wire, buffers and tree one for one. Worst
slack by class is read from the global route's path report
(``4_1_groute_paths.rpt``, slow corner for setup and recovery, fast for
hold).

Candidates
----------

.. list-table::
   :header-rows: 1

   * - Candidate
     - Change
     - Overflow (tracks)
   * - release 2.0
     - one strip a tap group before its macro, band selects beside the spine, lane 30 um
     - 0
   * - A
     - no fences at all
     - 1 (Metal3, lower band under macro 4's pin edge)
   * - B1
     - the eight tap groups and the tracker's band selects in one fence in the
       upper band, x 600 to 1640 um, y 1160 to 1545 um
     - 1 (Metal3, the gcell row over the spine's north-east corner)
   * - B2
     - B1's fence moved to x 560 to 1600 um
     - 0
   * - B6
     - B1's fence at x 520 to 1560 um
     - 1 (vertical, east corridor)
   * - B2 with the spare plan derived again
     - the plan's island pitch and reach from B2's placement
     - 2 (vertical, in the lane and at its south end)
   * - L45
     - the same with a 45 um lane
     - 2 (vertical, at the south-west and south-east corners of the spine)
   * - L60
     - the same with a 60 um lane (committed as ``4831075``)
     - 0
   * - C1
     - L60 with the whole tracker in the fence, widened to x 420 um, and the
       snapshot memory's shared logic fenced east of the lane at mid height
     - 1 (horizontal, the spine's north-east corner)
   * - C2
     - C1 with the fence at x 560 um (69% full)
     - 2 (the spine's north-east corner and the lane's south end)
   * - C1c50
     - C1 with the spine's east corners beside the lane free of cells, 50 um
       square (``lane_corner``)
     - 0
   * - C1c80
     - the corners at 80 um
     - stopped in global placement (see below)
   * - release 2.1
     - C1c50 with the spare plan derived again on its placement (pitch 75
       um, ``c5d4aa8``)
     - 0

.. list-table:: Power (flow, mW) and worst slack by class at global route (ns)
   :header-rows: 1

   * - Candidate
     - Flow power, tree / global route / final
     - clk_core setup
     - Recovery
     - Lanes setup
     - Hold
   * - release 2.0
     - 37.21 / 37.88 / 39.33 (sign-off 46.15)
     - +0.45
     - +1.16
     - +1.38
     - +0.09
   * - A
     - 34.31 / - / -
     - +0.58
     - +1.12
     - +1.40
     - +0.09
   * - B1
     - 33.64 / 33.01 / 33.17 (sign-off 39.98)
     - +0.30
     - +1.03
     - +1.48
     - +0.10
   * - B2
     - 34.19 / 33.61 / 33.66 (sign-off 40.48)
     - +0.31
     - +1.18
     - +1.45
     - +0.10
   * - B6
     - 34.20 / - / -
     - +0.39
     - +1.21
     - +1.44
     - +0.10
   * - L45
     - - 
     - +0.39
     - +1.38
     - +1.32
     - +0.07
   * - L60
     - 34.77 / 34.28 / 34.17
     - +0.17
     - +1.41
     - +1.41
     - +0.09
   * - C1
     - 34.13 / - / -
     - +0.52
     - +1.11
     - +1.46
     - +0.10
   * - C2
     - 35.08 / - / -
     - +0.32
     - +1.10
     - +1.43
     - +0.08
   * - C1c50, plan of 75 um
     - 34.17 / 33.68 / 33.92
     - +0.44
     - +0.84
     - +1.46
     - +0.10

B1 was routed to the end only to measure it, in a scratch copy whose
global-route stage let the overflow pass, and its sign-off power counts for
nothing else. B2 and C1c50 were measured by sign-off's power, slack,
electrical and clocks checks alone (``--only``, each its own output folder).
C1c50 read 40.74 mW, setup +0.201 ns and hold +0.104 ns there, and passed
all four. The host clock's setup stays above +11.8 ns in every candidate.

What each round showed
----------------------

- A: without fences the placer splits the tap groups between the bands, as
  in r31. The chip bus then crosses the spine, and its wire at the tree is
  a third of release 2.0's, not a tenth.
- B: with all eight groups in one fence, the bus is short. On B2's routed
  layout, ``make power-groups`` on its sign-off power run gives 160 buffers,
  32.1 mm of wire and 1.60 mW for the registers and their buffers, against
  599, 645.1 mm and 6.34 mW on release 2.0's, and sign-off's power falls by
  5.7 to 6.2 mW. The
  writes to the lower band's macros, which change twice a sub-block, take
  the lane east of the spine. The overflow moves between the spine's east
  corners and the lane's ends with each small change of placement, one or
  two tracks at a time.
- L: the lane at 60 um carries the writes. On this placement (r21b's
  layout, a clone of ``4831075``) the flow's final slack was -0.151 ns: the
  combiner's read address reached the shared address multiplexer of the
  snapshot memory in the upper band and came back to the lower band's
  wrappers, crossing the spine twice within the half cycle to their
  falling-edge flops, and the tracker's magnitude path ran from the upper
  band to a register in the lower band over a jump round the spine.
- C: the tracker goes into the fence with its selects, and the snapshot
  memory's shared logic (443 cells, 3,785 um2) into a box east of the lane
  at mid height, where the core reset synchronizer already stands for the
  same reason. Global-route setup rose to +0.52 ns, but the turns at the
  spine's north-east corner overflowed by a track. Cell-free corners of
  50 um beside the lane gave zero overflow, with the tightest gcell at 111%
  of what detailed routing can fill.
- C1c80 stopped in global placement: its timing-driven mode had buffered the
  synchronizer's second stage, so the core reset branch found no bypass
  multiplexer on that net and the stage failed, as it should. The corners
  stay at 50 um.

The release candidate's final stage gives +0.124 ns setup at the slow
corner, +0.098 ns hold at the fast corner and +0.065 ns shift hold, all by
the flow's own extraction and the kit's Liberty. Its spare plan was derived
twice: the second derivation changed only the count of islands, which the
flow does not read.

Not done here
-------------

- Candidates with overflow were not routed, except B1 as said.
- Only B2's chip bus was broken down by net group among the candidates. The
  release layout's figures are in r44.
- No macro was moved: every candidate that kept the rows of release 2.0
  closed before one was needed.
