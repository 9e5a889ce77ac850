Release notes
=============

Releases of Havel-TRK are listed newest first. A release run clones the
release commit into an empty folder and runs ``make signoff`` there, and a
release holds only when that run ends in SIGNOFF PASS for every name it
signs off.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
     - Verdict
   * - 2.3
     - ``dd3f0b8``
     - r50
     - SIGNOFF PASS ``havel_trk`` (30 passed) and ``havel_trk32`` (30 passed)
   * - 2.2
     - ``84f06bd``
     - r48
     - SIGNOFF PASS ``havel_trk`` (30 passed) and ``havel_trk32`` (30 passed)
   * - 2.1
     - ``3718587``
     - r46
     - SIGNOFF PASS ``havel_trk`` (30 passed) and ``havel_trk32`` (30 passed)
   * - 2.0
     - ``907b9f1``
     - r38
     - SIGNOFF PASS ``havel_trk`` (30 passed) and ``havel_trk32`` (30 passed)
   * - 1.5
     - ``434bf29``
     - r27
     - SIGNOFF PASS ``havel_trk`` (30 passed)
   * - 1.4
     - ``3ae75ca``
     - r25
     - SIGNOFF PASS ``havel_trk`` (30 passed) and ``havel_trk_eco2`` (31
       passed)
   * - 1.3
     - ``5cc705c``
     - r22
     - SIGNOFF PASS ``havel_trk`` (30 passed)
   * - 1.2
     - ``5b31182``
     - r17
     - SIGNOFF PASS ``havel_trk`` (30 passed) and ``havel_trk_eco1`` (31
       passed)
   * - 1.1
     - ``ede7ccf``
     - r13
     - SIGNOFF PASS ``havel_trk`` (30 passed)
   * - 1.0
     - ``0a46ba9``
     - r09
     - SIGNOFF PASS ``havel_trk`` (30 passed)

Release 2.3
-----------

Release 2.3 mends one fault in the correlator that both products share, and
lays both out again from it. An STS that still owed polarity bytes when the
next ``sts_start`` was accepted kept ``sts_ready`` high in the next STS's
first cycles and took that STS's first one or two bytes as its own, which
it dropped. Every later byte of the new STS landed early, its CIR was wrong
with UNDERRUN and CIR_BAD set, and it owed bytes to the STS after it in
turn. A byte taken at the edge that starts ``t0 + 1`` or later, which the
MAC offered from the cycle after ``sts_start``, is now the new STS's first
byte, and bytes taken up to the edge that starts ``t0`` stay the old STS's
and are dropped. ``sts_ready`` still rises at the earliest in ``t0 + 3``.
The bench run ``owed_bytes`` failed on release 2.2's RTL at 24, 28 and 32
taps and passes on the mended RTL (verification notes, r49). The plan's
polarity stream and the integration notes' MAC rules state the rule.

Both products were laid out again with release 2.2's flow and settings.
The recording sign-offs gave SIGNOFF PASS for both: 39.12 mW, +0.195 ns
setup and +0.107 ns hold at 24 taps, 41.37 mW, +0.138 ns and +0.102 ns at
32 (r49). Ports, registers, cases, outlines, pins, scan architecture and
constraints are those of release 2.2.

Release 2.3 is ``dd3f0b8``. ``make signoff`` on a clean checkout with an
empty HOME and the lock beside it ended in SIGNOFF PASS for both products,
30 checks passed each, in 27 minutes (r50), with both final DEFs equal to
those of the recording runs.

Release 2.2
-----------

Release 2.2 mends three faults in the RTL that both products share, and
lays both out again from it. Each mend has a test that failed on release
2.1's RTL (verification notes, r47):

- At a FIFO overflow both read pointers move by the same count, the I level
  less the centre of 6 words, so a stale write-pointer sample can no longer
  move Q against I (bench run ``overflow_pair``).
- An STS takes and drops every polarity byte that it still owes after its
  last correlated cycle, counted against the STS_CFG of its acceptance, so
  none is left for the next STS (bench run ``late_byte``).
- The read hold's gate enable and the host side's hold load are ANDs of
  flops that their domain's reset clears, so neither can pulse while a
  reset spreads (reset-skew cases of the register block's unit bench).

The plan gives the overflow's rule and the cycle until which late bytes are
taken. The plan, interface and integration notes also state the polarity
deadline as the edge that starts ``t(c_p) + 5``, that an ``sts_start``
sampled at the edge that takes ``cir_last`` is accepted, and that an ARM
which DISARM overrides is still judged, as the block behaves.

The 24-tap block leaves release 1.5's layout. Its spare islands also cover
the pins, and its spine's east corners are kept free of cells. The
derivative's lane beside the spine is 67.2 um wide. The recording sign-offs
gave SIGNOFF PASS for both: 39.22 mW, +0.114 ns setup and +0.063 ns hold at
24 taps, 41.72 mW, +0.238 ns and +0.100 ns at 32 (r47). Ports, registers,
cases, outlines, pins, scan architecture and constraints are those of
release 2.1.

Release 2.2 is ``84f06bd``. ``make signoff`` on a clean checkout with an
empty HOME and the lock beside it ended in SIGNOFF PASS for both products,
30 checks passed each, in 24 minutes (r48), with both final DEFs equal to
those of the recording runs.

Release 2.1
-----------

Release 2.1 redesigns the derivative's floorplan for power and keeps the
24-tap block at release 1.5's final DEF. The derivative's limits gain a goal
of at most 43.0 mW at the workload. Release 2.0's derivative drew 46.15 mW,
and its chip bus alone (160 registers, one load in each tap group, every
cycle) took 645 mm of wire and 6.34 mW, since each tap group stood in a
strip before its own macro in both bands (r40).

- The eight tap groups and the tracker stand in one fence in the upper band.
  The snapshot writes to the lower band, which change twice a sub-block, run
  down a 60 um lane beside the spine whose corners at the spine's east end
  hold no cells. The snapshot memory's shared logic is fenced east of the
  lane at mid height, so that the combiner's read address reaches every
  wrapper without crossing the spine twice.
- These settings stand in ``flow/settings_havel_trk32.tcl``, read after the
  shared settings, whose defaults leave the 24-tap layout unchanged. The
  spare plan was derived again on the new placement.
- The flow reports its own power at the typical corner with sign-off's
  Liberty and the workload's activity after the tree, at global route and
  after routing (``make flow-power``, r41). Candidates were judged at global
  route with zero overflow as a condition (r42).
- New reports: power by net group (``make power-groups``, r40) and the slack
  at each logic cell's nearest spares (``make spare-slack``, r43).

The derivative reads 40.73 mW at sign-off, with the chip bus at 63 mm and
1.86 mW, setup +0.207 ns and hold +0.092 ns, and +0.124 ns and +0.078 ns by
the flow's own extraction (recording run r44). RTL, bench, cases, outline,
pins, scan architecture and constraints are those of release 2.0.

Release 2.1 is ``3718587``. ``make signoff`` on a clean checkout with an
empty HOME and the lock beside it ended in SIGNOFF PASS for both products,
30 checks passed each, in 55 minutes (r46), with the 24-tap final DEF at
release 1.5's checksum. A metal-only trial on the new layout passed its
partial sign-off without DRC (r45).

Release 2.0
-----------

Release 2.0 signs off both products together. The 24-tap block keeps
release 1.5's layout, and its final DEF stays at release 1.5's checksum.
The derivative ``havel_trk32`` (32 taps, eight snapshot SRAMs) is closed on
the outline frozen with its first full pass, whose die is now a goal of its
limits (3,930,000 to 3,952,000 um2).

The derivative's first sign-off (r33) missed by 9 ps on the core reset's
recovery into the falling-edge enables of the north-west SRAM's wrapper.
The synchronizer had been placed by the placer alone, with its two stages
on opposite sides of the spine, and repair's tree reached that wrapper over
3.3 mm. The floorplan stage now places the synchronizer and its bypass
together east of the spine at mid height, and gives the 27 falling-edge
flops a branch of 42 held buffers along the corridor and each leaf row. The
class went to +1.175 ns at sign-off and +1.112 ns in the flow (r35, r36).
The views' constraints are now written a file and a session for each mode
and corner, since each corner's port budgets name that corner's own
mean-arrival register, and the read-back compares them with one-corner
reports only.

The flow's own figures are pessimistic against sign-off's because the flow
reads the kit's current cell Liberty (0.1.4) and sign-off the platform's
copy of 0.1.3, and because the flow scales the corner resistance as well as
the capacitance (r35). Layouts that close in the flow close against both.

The bench adds case ``tap_select`` to run ``regs``, which catches all of the
tracker's 1,024 select bits at 32 taps under a held-bit campaign (r34,
r39), and 28 taps is run through lint and the bench at RTL (r34). ``make signoff``
now signs off both products in one call.

Release 2.0 is ``907b9f1``. The derivative's recording run r36 wrote its
figures into ``runs/signoff.csv``. ``make signoff`` on a clean checkout
with the lock beside it and an empty HOME built both products side by side,
ran the own checks and then each sign-off in turn, in 52 minutes (run
r38)::

    frozen-1-5: build/havel_trk/route/final.def is release 1.5's, 8a3ec7a46f260c502497f71b35296ccc0c711be6f0abda1759aa3bd9e4f200e6
    SIGNOFF PASS havel_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS havel_trk32: 30 passed; not applicable: frozen, rebuilt, levels, faults

The derivative's final DEF (sha256 ``b8a23b62...``) equals that of r35 and
r36. Its figures: setup +0.533 ns and hold +0.099 ns over both modes and all
corners, worst recovery +1.175 ns, power 46.15 mW at the workload (no goal),
IR drop 0.180%, die area 3,950,457 um2 within its goal, DRC 0 and LVS
clean. The 24-tap figures are release 1.5's. A metal-only trial on a copy
of the derivative's layout used one island with 0 cells added, removed,
resized or moved and 9 nets re-routed (r37).

Release 1.5
-----------

Release 1.5 makes release 1.4's function part of the RTL. The patches of
``eco/patches`` were applied once to ``rtl/``, ``tb/``, ``model/`` and the
register and sequencer unit benches, and the result is identical to the
ECO's patched copy. The top's name and tap count now come from each
product's design description, and the 24-tap synthesis is byte-identical to
that of the folded sources. The 24-tap layout is re-spun from this RTL on
release 1.4's outline, pins, floorplan, power grid, spare plan and
constraints. The patches, the functional ECO scripts, the metal-only ECO 2
stages and ``havel_trk_eco2`` leave the head, and the metal-only trial
stays.

Release 1.5 is ``434bf29``. The folded RTL was proved equal to release 1.4's
patched RTL (r26). ``make signoff`` on a clean checkout with the lock beside
it rebuilt the block and ended in 31 minutes (run r27)::

    frozen-1-5: build/havel_trk/route/final.def is release 1.5's, 8a3ec7a46f260c502497f71b35296ccc0c711be6f0abda1759aa3bd9e4f200e6
    SIGNOFF PASS havel_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup holds +0.040 ns and hold +0.071 ns over both modes and all corners,
power at the workload is 39.25 mW against the 40.0 mW goal, IR drop 0.131%,
DRC 0 and LVS clean. The core tree's own report gives 1.802 ns insertion
and 0.219 ns skew at the slow corner, and the lanes 1.210 and 1.191 ns with
spreads of 3 and 18 ps and capture margins of 0.782 and 0.823 ns. The
recording run on ``730be76`` had failed only its mutants, since the top's
name then came from a macro (r27), and its figures stand in
``runs/signoff.csv``. From release 1.5 on, the 24-tap netlist is held to
release 1.5's, and ``make frozen-1-5`` holds the 24-tap final DEF to the
release run's checksum.

Release 1.4 is rebuilt from ``3ae75ca`` in a checkout without the lock beside
it, as described under `Rebuilding an earlier release`_ (run r28).

Release 1.4
-----------

Release 1.4 is ``3ae75ca``. It adds STS_CFG bit 15, BAD_UNLOCKED, with metal
alone on the routed release 1.3 database. With the bit set, a loop update
that sets LOCK_LOST while an STS or its CIR is busy, or the start of
combining while ``trk_lock`` is low, also sets CIR_BAD. Eleven spares in five
islands by the register unit and the sequencer make the new flop, its read
path and the two set terms (``eco/changes/bad_unlocked.tcl``, with its table
of nets that gain a load, at most 6 pins after). The list's 31 nets are
routed with every other net held in place and spliced into the release DEF,
so exactly those nets differ from release 1.3 (run r23). The recording run
r24 ended::

    SIGNOFF PASS havel_trk_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

with 0 cells added, removed, resized or moved and 31 nets re-routed, setup
+0.225 ns and hold +0.103 ns as in release 1.3, and 39.05 mW at the
workload. The changed paths keep at least +2.851 ns of setup and +0.198 ns
of hold in both modes at both corners. The spare report puts every join of
a used spare to existing logic within its kind's reach (5.9 to 95.5 um).

``make signoff`` on a clean checkout of ``3ae75ca`` rebuilt and signed off
release 1.3, then built the ECO on that database and signed it off, in 30
minutes (run r25)::

    SIGNOFF PASS havel_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS havel_trk_eco2: 31 passed; not applicable: rebuilt, levels, faults

Its ECO DEF equals that of r24, from which the 1.4 figures come, and
``tb/pending`` was empty.

.. image:: layout_eco2.png
   :width: 680

The picture shows the ECO layout (r23) with the five used islands ringed in
red by the spine's east end.

At ``3ae75ca``, ``make eco-layout eco-final`` builds release 1.4 on the
rebuilt release 1.3 database, whose DEF make holds to the release run's
checksum. The patches in ``eco/patches`` are applied to a copy under
``build/eco2/src``, and ``make eco-signoff`` runs the ECO's own checks (unit
benches, four-state reset on the patched RTL, its synthesis and the ECO
netlist, views with the abstract's pins compared to 1.3's, scan shift, spare
report) and the sign-off of ``havel_trk_eco2``.

These items of the ECO stay open with release 1.4:

- The multiplexer in island ``c24r13`` serves as an AND with one input left
  on its low tie, because the held wires shut in the outputs of the nearby
  ANDs (run r23). The list declares that tie, and the spare report accepts
  no other.
- Two links between the ECO's spares, from island ``c24r08`` to ``c24r13``
  by the sequencer, run 353 and 343 um, and BAD_UNLOCKED runs 236 um from
  its flop to the sequencer's islands. Links have no reach limit, and the
  changed paths' timing judges them.
- The spare report measures reach between cell centres to the nearest pin
  of a joined net, not along the routed wire.
- The views' constraints are written with both corners loaded since release
  1.4, so release 1.3's constraints views rebuilt from ``3ae75ca`` name
  other reference registers than those built at ``5cc705c``, with the same
  slack.

Release 1.3
-----------

Release 1.3 is ``5cc705c``. It re-spins the whole layout with spare cells
designed into the placement, so that the next change can be made in metal
alone. The RTL, bench and model hold release 1.2's function (STATUS bit 12,
LOCK_LOST) in their own files, and the outline, pins and pin order,
floorplan, power grid, clocks, modes and constraints are release 1.2's. 258
spare islands stand on a 70 um diamond grid over every region with logic.
Each holds a NAND, NOR, AND and OR gate, an and-or-invert, an exclusive OR,
a multiplexer, an inverter, two buffers and a core scan flop, 2,838 spares
in all with 1,032 tie cells. The plan derives the mix and the 70 um grid
from each spare's drive against the half-cycle read paths into the SRAM
wrappers, which puts every register and gate within 86 um of a spare of
each kind (run r19). That is about 7.6% of the logic cells, against the
plan's own first estimate of about 2%, since 2% would leave spares 190 um
away, 1.03 ns from the tightest paths.

The recording run r19 of the layout ended::

    SIGNOFF PASS havel_trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A trial change on a copy of that layout (run r21) used island ``c13r20``
with metal alone: a spare AND and flop and a spare OR, ORing a registered
term into a resampler register. Sign-off held every cell, fill included, to
the release layout (``[frozen]`` with the base layers kept) and passed
timing in both modes at both corners, the electrical checks, LVS and DRC
on it. The trial used one island in the upper band, and islands beside the
spine's pin edges, where the global route is busiest, were not tried.

``make signoff`` on a clean checkout of ``5cc705c`` built the layout, ran
the project's own checks and signed it off with the release bars in 26
minutes (run r22)::

    SIGNOFF PASS havel_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its final DEF equals that of r19, from which the 1.3 figures come.

Against release 1.2, the core reset's recovery into the south row's
wrappers, 1.2's worst path, has 0.829 ns, and the worst setup path is the
snapshot read select that runs round the spine to the combiner, as in
release 1.0 (+0.225 ns). Hold moved by 2 ps to the host chain's scan input
link. Power rose by 2.00 mW: the 258 spare flops' clock pins take 1.28 mW,
the shared clock tree that now reaches every island 0.98 mW more, and data
and logic 0.35 mW less (runs/r19, from ``make power-breakdown``). The 258
spare sinks raised the core insertion by 40 ps at the slow corner and
lowered its skew. The lane capture margins moved by up to 0.1 ns with the
new placement round the lane FIFOs and stay over 0.78 ns.

Release 1.2
-----------

Release 1.2 is ``5b31182``. It adds STATUS bit 12, LOCK_LOST, which tells
firmware that the loop lost lock during an STS. It is a functional ECO on
the routed database of release 1.1, which stays frozen: ``make`` rebuilds
1.1 from its own RTL and scripts, holds the rebuilt final DEF to the
checksum of the 1.1 release run, and then copies the changed registers'
cones into that database (``eco/``). The ECO added 19 cells (14 gates, the
new scan flop and 4 repeaters), removed the 8 gates of the old bit 12 read
multiplexer, took 30 of the 98,680 fill cells out from under the new cells,
moved and resized nothing, and re-routed 104 nets (runs r14 and r15). Every
target of 1.1 holds. The recording run r15 of the ECO layout ended::

    SIGNOFF PASS havel_trk_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The first release run, r16 on ``c5e3673``, passed, but ran no four-state
reset check on the patched RTL and netlist. ``5b31182`` adds that check to
``make signoff``, and its release run r17 rebuilt release 1.1, signed it
off, applied the ECO and signed the ECO layout off, both with the release
bars, in 52 minutes::

    SIGNOFF PASS havel_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS havel_trk_eco1: 31 passed; not applicable: rebuilt, levels, faults

The rebuilt 1.1 DEF and the ECO's final DEF are equal to those of r13 and
r15. Release 1.2 lost 1 ps of setup against 1.1 on the same worst path, the
core reset's recovery at the falling-edge control flops of the south row's
SRAM wrappers, because the router re-routed neighbours of that path's
buffered wire in the east corridor (runs/r15).

Release 1.1
-----------

Release 1.1 is ``ede7ccf``. It cuts the power at the workload from 44.69 mW
to 37.05 mW, under the goal of 40.0 mW, with the function and every other
target of release 1.0. The clock tree is sized by load, and clock gates
stop the tap accumulators in cycles without a weight, the SRAM launch flops
while their macro is idle, and the polarity buffer between pushes (runs r10
to r12). The recording run r12 ended::

    SIGNOFF PASS havel_trk: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and its release run r13 in 29 minutes::

    SIGNOFF PASS havel_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the final DEF equal to that of r12. Against release 1.0, release 1.1
lost 0.019 ns of setup to a half-cycle path, from a synchronizer that the
synthesis of the gated RTL placed in the upper band (runs/r12), while the
worst setup path proper gained 0.019 ns and hold gained 0.037 ns.

Release 1.0
-----------

Release 1.0 is ``0a46ba9``, the first signed-off layout, with the RTL frozen
at 24 taps. The recording run r08 was made on the layout that ``make
signoff`` built from a clean checkout of ``c116a9f``, and the release run
r09 ended::

    SIGNOFF PASS havel_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the final DEF and every final report equal to those of r08, at
44.69 mW, setup +0.200 ns and hold +0.068 ns.

Figures
-------

Each column takes its figures from the run named in its heading, which the
release run reproduced.

.. list-table:: Targets against measured results, releases 1.0 to 1.4
   :header-rows: 1

   * - Target
     - Limit
     - 1.4 (r24)
     - 1.3 (r19)
     - 1.2 (r15)
     - 1.1 (r12)
     - 1.0 (r08)
   * - power at the workload, typical corner (goal)
     - at most 40.0 mW
     - 39.05 mW
     - 39.05 mW
     - 37.05 mW
     - 37.05 mW
     - 44.69 mW
   * - throughput, lane samples per core cycle
     - at least 3.999
     - 4.0002
     - 4.0002
     - 4.0002
     - 4.0002
     - 4.0002
   * - loop update latency
     - at most 48 cycles
     - 38
     - 38
     - 38
     - 38
     - 38
   * - CIR latency after the STS
     - at most 4,200 cycles
     - 3,119
     - 3,119
     - 3,119
     - 3,119
     - 3,119
   * - die area (goal)
     - 3,198,000 to 3,216,000 um2
     - 3,214,819 um2
     - 3,214,819 um2
     - 3,214,819 um2
     - 3,214,819 um2
     - 3,214,819 um2
   * - setup and recovery, every mode and corner
     - 0 ns
     - +0.225 ns (setup, functional, slow)
     - +0.225 ns (setup, functional, slow)
     - +0.180 ns (recovery)
     - +0.181 ns (recovery)
     - +0.200 ns (setup)
   * - hold, every mode and corner
     - 0 ns
     - +0.103 ns (shift, fast)
     - +0.103 ns (shift, fast)
     - +0.105 ns
     - +0.105 ns
     - +0.068 ns
   * - core tree insertion, own report
     - 2.7 ns
     - 1.837 ns slow, 0.808 ns fast
     - 1.837 ns slow, 0.808 ns fast
     - 1.797 ns, 0.808 ns
     - 1.797 ns, 0.808 ns
     - 1.868 ns, 0.836 ns
   * - core tree skew, own report (flops, macros)
     - 0.6 ns
     - 0.208 ns slow, 0.086 ns fast
     - 0.208 ns slow, 0.087 ns fast
     - 0.227 ns, 0.119 ns
     - 0.227 ns, 0.119 ns
     - 0.210 ns, 0.109 ns
   * - core tree, sign-off's figures
     - port skew 0.5 ns
     - latency 1.613 ns, skew 0.197 ns, port skew 0.065 ns (functional, slow)
     - latency 1.611 ns, skew 0.197 ns, port skew 0.063 ns (functional, slow)
     - 1.574 ns, 0.213 ns, 0.074 ns
     - 1.574 ns, 0.213 ns, 0.073 ns
     - 1.656 ns, 0.193 ns, 0.093 ns
   * - clock pin slew, typical
     - 150 ps
     - 106 ps
     - 106 ps
     - 104 ps
     - 104 ps
     - 51 ps
   * - lane I insertion, spread, capture margin
     - 2.7 ns, 0.5 ns, above 0
     - 1.197, 0.019, 0.780 ns slow; 0.509, 0.010, 1.161 ns fast
     - 1.197, 0.019, 0.780 ns slow; 0.509, 0.010, 1.161 ns fast
     - 1.238, 0.003, 0.744 ns slow; 0.532, 0.005, 1.139 ns fast
     - 1.237, 0.003, 0.745 ns slow; 0.532, 0.005, 1.139 ns fast
     - 1.240, 0.003, 0.837 ns slow; 0.555, 0.002, 1.157 ns fast
   * - lane Q insertion, spread, capture margin
     - 2.7 ns, 0.5 ns, above 0
     - 1.098, 0.007, 0.781 ns slow; 0.472, 0.004, 1.157 ns fast
     - 1.098, 0.007, 0.781 ns slow; 0.472, 0.004, 1.157 ns fast
     - 1.068, 0.004, 0.886 ns slow; 0.463, 0.001, 1.198 ns fast
     - 1.067, 0.004, 0.887 ns slow; 0.463, 0.001, 1.198 ns fast
     - 1.085, 0.013, 0.870 ns slow; 0.464, 0.006, 1.196 ns fast
   * - static IR drop, worst rail
     - 3%
     - 0.148% (1.78 mV)
     - 0.148% (1.78 mV)
     - 0.153% (1.84 mV)
     - 0.153% (1.84 mV)
     - 0.185% (2.22 mV)
   * - line and branch coverage
     - 90%
     - 99.5%, 99.1%
     - 99.5%, 99.1%
     - 99.5%, 99.1%
     - 99.5%, 99.1%
     - 99.5%, 99.1%
   * - mutants caught, all and control
     - 85%, 70%
     - 28 of 30 (2 more proved equivalent), 18 of 20
     - 28 of 30 (2 more proved equivalent), 18 of 20
     - 28 of 30 (2 more proved equivalent), 18 of 20
     - 28 of 30 (2 more proved equivalent), 18 of 20
     - 28 of 30, 18 of 20
   * - DRC markers
     - 0
     - 0 over the whole die, macros as black boxes
     - 0 over the whole die, macros as black boxes
     - 0
     - 0
     - 0
   * - cells without buffers, synthesized
     - about 40,000 planned; 64,000 ceiling
     - 38,456
     - 38,350
     - 38,350
     - 38,191
     - 38,236
   * - spare islands, spares, ties
     - mix and grid from the plan
     - 258, 2,838, 1,032; 11 used in 5 islands, 2,827 left
     - 258, 2,838, 1,032 (58,514 um2)
     -
     -
     -
   * - largest distance to a spare, by kind
     - the plan's reach, 92 to 175 um
     - joins of the used spares 5.9 to 95.5 um, each within its kind's reach
     - 75 to 85 um
     -
     -
     -
   * - spare flops on tree leaves and core chains, inputs tied
     - all
     - 258 of 258; the used flop keeps its leaf and chain, no used input left
       tied but the one declared
     - 258 of 258; 4,902 inputs tied, 0 outputs driven
     -
     -
     -
   * - metal-only change (1.3: the trial, r21): cells moved, added, removed,
       resized
     - 0 (``[frozen]`` base layers)
     - 0 of 144,997, fill included; 31 nets re-routed, exactly the list's
     - 0 of 144,997, fill included; 8 nets re-routed
     -
     -
     -
   * - functional ECO: cells added, moved, resized (goals)
     - at most 31, 0, 0
     -
     -
     - 19, 0, 0
     -
     -
   * - functional ECO: logic cells removed, nets re-routed (goals)
     - at most 10, at most 200
     -
     -
     - 8, 104
     -
     -
   * - functional ECO: fill cells removed
     - only under new cells
     -
     -
     - 30 of 98,680
     -
     -

The flow's own clock and lane capture reports (``scripts/clock_report.tcl``,
``scripts/lane_capture_report.tcl``) give the insertion, skew and lane rows,
and the spare report (``make spare-report``) the spare rows. The rest come
from sign-off.

Rebuilding an earlier release
-----------------------------

The lock holds the head's RTL and bench, so a checkout of an earlier release
beside it fails its lock check. An earlier release is therefore rebuilt from
its own commit in a folder with nothing beside it, where sign-off finds no
lock and marks that check not applicable::

    git clone REPOSITORY rel14 && cd rel14 && git checkout 3ae75ca
    make signoff

For release 1.4 this rebuilds release 1.3 and signs it off, holds its final
DEF to the release run's checksum (MD5 ``72ed91e173dfaa369fc9121bf32825ec``),
builds the ECO on it and signs off ``havel_trk_eco2``, whose DEF is compared
with r25's (MD5 ``493c8b3e007cd374314147a62b9bd7ba``). Run r28 records this
rebuild. Release 1.3 needs no run of its own, since it is the first half of
release 1.4's.

Run r20 rebuilt release 1.2 from ``5b31182`` in the same way. Both names
signed off, the 1.1 DEF was held to r13's checksum by the make itself, and
the ECO DEF equals r15's. The functional ECO scripts of release 1.2 and
the metal-only ECO stages of release 1.4 left the head with release 1.5,
and are found at ``3ae75ca``.
