Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, by readers who had no part in it. A second review of the plan followed
with six more cases. Each finding below gives its failing case, the fix now in
the specification, and the testbench run or layout run that covers it. Run
names are the testbench's ``+test=`` values.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An 8-word FIFO with about 2 words of pointer lag each way errs above
       about 30 ppm in the third segment, since 131,072 chips at 50 ppm drift
       1.7 words. A 12-sample window starves at the sixth slip.
     - serious
     - 16-word FIFOs centred at 6 words, 0 to 2 words read a cycle, a
       16-sample window
     - ``workload`` (+50 ppm) and ``ppm_neg`` (-50 ppm), four full segments,
       no FIFO error
   * - R2
     - With Q 7.5 ns behind I, a reset released at 1 ns pairs I[n] with
       Q[n-4], one released at 7.8 ns pairs them correctly, and the energy
       splits over taps four apart.
     - serious
     - one read controller for both FIFOs, a Q word offset register, a
       capture of paired words for the bring-up procedure
     - ``pairing``: lane phases and reset release times swept, offset set by
       the procedure, a wrong offset shown to fail
   * - R3
     - Re-centring at ``sts_start`` happens after chip 0 is already in the
       pipeline, so chips from about 16 on move by whole words.
     - serious
     - centring only while no STS runs; ``sts_start`` fixes chip 0 on the
       read timeline
     - ``short``: ``sts_start`` in the first cycle after arming and again
       long after
   * - R4
     - A polarity on every chip adds 448 noise-only samples to each tap of a
       BPRF sub-block, about 9 dB of correlation gain lost.
     - serious
     - pulse polarities only, pulse spacing register, weights -1, 0 and +1
     - ``workload`` (spacing 8), ``short`` (16), ``spacing`` (4), with noise
       on the chips between pulses
   * - R5
     - A combiner started before the last phase write meets the tracker's
       write in the single-port phase macro, and an STS of 22 sub-blocks or
       fewer is derotated with a stale phase.
     - serious
     - the combiner starts after the last phase write
     - ``short`` (one sub-block) and ``workload`` (256), CIR equal to the
       model's, ``cir_latency_cycles`` at most 4,200
   * - R6
     - ``sts_start`` while the combiner runs, or twice in one STS,
       overwrites snapshots still being combined.
     - serious
     - ``sts_start`` honoured only while armed and idle, ignored starts
       counted, the MAC waits for ``cir_last``
     - ``busy``: both cases, the first CIR still equal to the model's
   * - R7
     - A lane reset alone in mid-STS leaves I ahead of Q by the centring
       depth, and the FIFO underflows later with ``trk_lock`` and the CIR
       still looking valid.
     - serious
     - a lane reset seen in the core flushes both FIFOs, sets a sticky
       error, drops ``trk_lock``, disarms and marks the CIR bad
     - ``lane_reset``: each lane alone in mid-STS, then ARM in the first
       cycle after the reset ends
   * - R8
     - A host reset 7.8 ns into a core cycle clears the write strobe 0.2 ns
       before the edge, so part of a register loads.
     - serious
     - a domain's flops are cleared only by its own reset; other resets
       enter as synchronized levels; host hold flops have no reset
     - ``host_reset``: host reset alone during writes at several phases,
       register contents checked after
   * - R9
     - An ``sts_start`` in the first cycles after a core reset is lost, or
       centres an empty FIFO.
     - serious
     - ARM refused until both lanes and the core are out of reset and both
       FIFOs hold data; ``sts_start`` honoured only when armed
     - ``core_reset`` and ``regs``: ARM and ``sts_start`` in the first cycle
       after each reset ends
   * - R10
     - No buffer depth or underrun rule, so a gap in ``sts_valid``
       correlates wrong polarities.
     - minor
     - eight bytes buffered; a byte missing when due sets a sticky underrun
       and marks the CIR bad
     - ``spacing``: a gap in ``sts_valid`` in mid-STS
   * - R11
     - Counted from the pins the loop update came to about 45 of 48 cycles.
     - minor
     - the budget counts from the FIFO read, the input of the loop; 38 of
       48 cycles
     - ``update_latency_cycles`` of ``workload``
   * - R12
     - In the double-spine floorplan about 580 nets from the north band had
       to pass 177 um of gap and corridor.
     - serious
     - north row, spine and south row, two bands each faced by four macros,
       a 340 um east corridor
     - congestion map and overflow at global route (runs r02 and r03); the
       centre gap of the spine was closed at 24 taps, since it drew more
       nets than it could carry, and overflow fell to 26 tracks
   * - R13
     - Lane insertion was allowed up to 2.7 ns, but hold at the slow corner
       with capture flops at the pins needs it under about 1.5 ns.
     - minor
     - lane trees planned for about 1.2 ns
     - per-lane capture report at both corners
   * - R14
     - The MAC output budget was said to depend on core insertion.
     - none
     - no fault: port delays count from the mean clock arrival at the
       registers, as sign-off measures them
     - sign-off timing of the output delays
   * - R15
     - The farthest core flops are 2.85 mm from the root, not 2.5 mm, which
       leaves about 0.3 ns of insertion margin.
     - minor
     - root in the north slot beside the keep-out, trunk planned, insertion
       checked at the first tree run
     - insertion and skew report of the first tree run

Second review
-------------

Each of these cases held for the plan as it stood, and each is fixed in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Arming centred each FIFO from its own synchronized level, so an I
       pointer seen one word later than Q's shifted the pairing by four
       chips for the whole STS, with no error.
     - serious
     - both FIFOs are always read in lockstep by one decision taken on the I
       level, and the offset is a word delay behind the read, so no event
       moves one pointer alone
     - ``pairing``: several arms after calibration, CIR equal to the model's
   * - S2
     - How long arming lasts was open. Armed for good, +50 ppm drained 1.64
       words per STS and the fourth STS underflowed. Armed for one STS, the
       next ``sts_start`` was ignored and the MAC waited for ever.
     - serious
     - the tracker stays armed; the FIFOs are centred whenever no STS runs,
       and the resampler's rate is zero outside an STS
     - ``restart``: three STSs at +50 ppm without re-arming
   * - S3
     - A late polarity byte was kept and used eight pulses late, and one
       byte stayed in the buffer for the next STS, whose CIR was then wrong
       without a bad mark.
     - serious
     - each byte is tied to its pulses and dropped when late; bytes are
       taken only between an accepted start and the last byte; the buffer
       empties at every start and end
     - ``spacing`` (late byte, then a clean STS) and ``busy`` (no byte taken
       around an ignored start)
   * - S4
     - A lane reset between arming and ``sts_start`` left the tracker armed,
       and the next STS ran with unknown pairing and no bad mark.
     - serious
     - a lane reset seen in the core disarms the tracker
     - ``lane_reset``: reset between ARM and ``sts_start``, start ignored
   * - S5
     - The stored phase estimate was not defined. Read as the loop state
       theta, 256 aligned snapshots at 20 ppm on channel 5 were spread over
       34 turns and summed to almost nothing, while a model with the same
       reading agreed.
     - serious
     - the stored phase is the residual phase of the prompt tap after the
       rotator
     - ``workload``: CIR checked against the known channel at +50 ppm
   * - S6
     - A core reset between the host's first and third synchronizer edges
       cleared the core's read data while the acknowledge travelled on, so
       the host took a wrong value as a good read.
     - serious
     - the core's read-data hold flops have no reset, no access starts until
       16 core cycles after a core reset, and ``host_ack`` stays low while
       either side is in reset
     - ``host_reset``: core reset during reads at several phases

Layout review
-------------

These findings came from reading the layout runs r04 to r06. The run that
covers each is named in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - One snapshot-write clock buffer above the spine drove leaves on both
       sides over about 2.4 mm of net. The core tree's skew read 0.53 ns by
       the flow's clock report against a limit of 0.6 ns, and sign-off's
       ``clock_skew_ns`` read 0.677 ns.
     - serious
     - clock gates and inverters on the core clock are copied per band of
       the spine, each leaf hangs on its own band's copy, and a tap across
       the spine stops the tree stage; the clock report counts flops, macro
       clock pins and clock-gate pins at both corners and fails above 0.6 ns
     - r07 and the release run: 0.210 ns slow, 0.109 ns fast by the flow's clock report,
       0.193 ns by sign-off
   * - L2
     - Detailed routing started with 1 to 6 gcell edges over the adjusted
       capacity, at the spine's east end and in the slot between its macro
       columns.
     - minor
     - the slot is closed below Metal5, the rows across the spine's pin
       edges give up Metal3, a cell-free lane runs east of the spine, and
       global routing stops the chain on any overflow
     - r07 and the release run: 0 tracks on 0 gcell edges
   * - L3
     - With the slot closed, the snapshot read select reaches the combiner
       round the spine. Sign-off failed it at -0.316 ns, which the flow did
       not see, since it extracted vias at 2 ohm and timed the slow corner
       on nominal wires.
     - serious
     - routed extraction takes the technology LEF's cut resistances, and
       routed stages time the slow corner at maximum and the fast corner at
       minimum RC; the ECO keeps 0.1 ns of setup in hand
     - r07 and the release run: sign-off setup +0.200 ns

Power review
------------

The power plan for release 1.1 was read against the released block and
sign-off's rules before any change. Its findings are P1 to P5. Rows G1 to G4
cover the clock gates that the plan added, each with the hazard that the
gate brings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - An enable that only skips unchanged data, held on by a mutant,
       changes nothing at a port. The top-level bench cannot be extended and
       a unit bench does not count at sign-off, so the mutant bars could fall.
     - serious
     - gates replace a load enable where there is one (polarity buffer) or
       narrow an existing gate (accumulators); sign-off's mutants are run
       after each RTL change, and each new survivor gets a unit-bench catch
       or a proof, with the draw unchanged
     - sign-off mutants, r11: 27 of 30 and 18 of 20; mutant 8 caught by the
       memories' unit bench, mutant 5 proved by ``make mutant-proofs``
   * - P2
     - With the power goal pending, ``make signoff`` with the release bars
       fails, and the README would still say signed off.
     - serious
     - a layout that misses the goal is recorded as open, and the README then
       names 1.0 as the last signed-off release
     - release record of 1.1
   * - P3
     - A gate behind another clock cell is not copied per band by the tree
       stage, so its sinks span the spine and the stage stops, or its
       subtree is slow and skew rises.
     - serious
     - the tree stage copies the gates behind the ports' inverters per band
       and patch before it copies the inverters
     - r11: no core clock net spans the spine; gate lead and port skew
       against 1.0 in ``runs/``
   * - P4
     - The quiet-flop estimate counted the SRAM launch flops and the
       synchronizers. A latch gate on the falling-edge group that takes its
       enable before the rising edge passes the previous cycle's request and
       drops a write.
     - serious
     - the launch gate stands on the inverted clock, so its latch takes the
       request in the high phase, the same half cycle in which the flops take
       their inputs; synchronizers are not gated
     - memories' unit bench (enables, idle pins, reads after writes); sign-off
       slack at the SRAM pins in both modes at both corners
   * - P5
     - Changes judged at placement cannot show tree power or the gating
       checks' lead.
     - serious
     - each change is judged on a routed layout with propagated clocks, and
       its saving is read from sign-off's power
     - ``signoff run --only power`` on r10 and r11
   * - G1
     - The accumulators of a tap group now stop in cycles without a weight
       for the group. A gate closed at the sub-block end would not restart
       the sums, and one closed while a weight is due would drop a chip.
     - serious
     - the enable is the group's weight during an STS, or the sub-block end,
       both from reset flops of the accumulate stage
     - every top-level run with a CIR checks it against the model;
       correlator unit bench at spacings 4, 8 and 16
   * - G2
     - The polarity buffer takes a byte only in a cycle with a push. A gate
       open at the wrong cycle stores a wrong polarity.
     - minor
     - the gate's enable is the push itself, which was the write enable
     - ``workload``, ``spacing``, ``underrun`` (CIR against the model)
   * - G3
     - The launch flops of each snapshot macro hold while the macro is idle.
       An enable that misses a write leaves stale data at the macro, and one
       that misses a read leaves a stale address.
     - serious
     - the enable is the wrapper's write or read request of that cycle, the
       same term as MEN
     - memories' unit bench: enables and idle pins at the macro pins, every
       word written and read back
   * - G4
     - As G3 for the phase macro.
     - serious
     - as G3
     - as G3

ECO review
----------

The plan for release 1.2, STATUS bit 12 (LOCK_LOST) added as an ECO on the
routed release 1.1 database, was read against the whole plan, the released
design and sign-off's rules before any change. Its findings are E1 to E6.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A fixed expected 0 for LOCK_LOST fails on correct RTL, since released
       runs already lose lock: ``control`` writes LOCK_MIN = 0xFFFF at
       snapshot 6 of STS 0, whose lock bits at chip-0 word 1391 rise at
       update 3 and fall at update 6.
     - serious
     - the expected bit follows the expected per-update lock bits of the
       chip-0 word actually read, is kept across STSs until CLEAR or a core
       reset, and is checked after every STS
     - ECO bench, every run; ``control`` reads the bit set after STS 0
   * - E2
     - A new bench run would be the thirteenth, and sign-off's design check
       allows twelve. An extra bench does not count at a release.
     - serious
     - no new run; the checks are folded into ``control`` (loss, CLEAR on
       the set's edge), ``lane_reset``, ``restart`` and ``core_reset``
     - ECO sign-off, design and bench checks (twelve runs)
   * - E3
     - The routed release database is filled to the last site, so placing
       the new cells removes fill, and the new flop changes the clock tree's
       sinks. The frozen check then fails.
     - serious
     - the new sink and the gates of the old bit 12 are listed under
       ``except`` with their reason; fill is taken out only under new cells
       and put back elsewhere under its own name; targets count logic cells.
       Sign-off's placement comparison leaves fill out and fails a listed
       name that matches no change, so fill names are not listed.
     - ECO sign-off, frozen and goals checks; run r14
   * - E4
     - The set term runs from the tracker in the lower band across the
       spine to the register block in the upper band, and the router moves
       neighbours and clock trunk wires, so "only the changed nets are
       re-routed" does not hold and the tree's wires can change.
     - serious
     - repeaters count as added cells; the re-routed target follows the
       first trial; the clock report and the lane capture report are made
       again on the ECO layout and compared with 1.1's
     - run r14: nets re-routed, clock and lane capture reports before and
       after
   * - E5
     - The scan shift check compares the traced chains with the stitching
       report that the frozen flow rebuilds, so the chain that takes the new
       flop is one flop longer than the report and the check fails.
     - serious
     - the ECO stage writes its own stitching report; the scan shift runs on
       the ECO netlist against it; hold on the two new scan links is timed
       in shift mode
     - ``make eco-scan``; ``eco/2_timing.tcl`` in both modes
   * - E6
     - An update with a failed lock test in the cycle of a lane event: the
       RTL gives the lane event priority, and the plan's two rules disagree.
     - minor
     - one rule in plan, RTL and model: set = update and not lock_hit and
       lock_count >= 4 and not lane_event and not sts_accept
     - ECO bench ``lane_reset`` (lane Q reset timed onto a failed lock
       test); tracker unit bench; model self-tests

Re-spin review
--------------

The plan for release 1.3, the release 1.2 function re-spun with spare
islands, was read against the requirements, the whole plan, the released
design, its flow and checks, and sign-off's rules on ECOs, spares and the
lock. Its findings are C1 to C6. Up to release 1.3 they were numbered S1
to S6, which the second review also uses.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Spare flops with the clock tied low are unclocked registers, so the
       placement stage's unclocked check stops the flow, and the floorplan
       check counts every cell with a scan input as a scan flop, so "N of
       N+k on chains" fails.
     - serious
     - spare flops are sinks of the core tree and links of the core chains
       (clock from a leaf, data tied low, clear tied high); spare gates have
       tied inputs and floating outputs, outside every timed path
     - CI: placement stage (``check_setup``), ``make check``, ``make scan``
       and ``make spare-check``; ``make scan-final`` and ``make
       spare-report`` on the final layout (runs r18, r19)
   * - C2
     - A held (``dont_touch``) spare flop stops the tree builder.
     - serious
     - gates and ties held from creation, flops only once the tree is built
     - ``make spare-check`` fails a held flop before the tree,
       ``make spare-report`` an unheld one after it; run r18 through the
       tree stage with 258 spare flops
   * - C3
     - With the lock holding release 1.2's RTL, a checkout of ``ede7ccf`` or
       ``5b31182`` beside the lock fails its lock check, so "rebuilt from
       their own commits" fails as written.
     - serious
     - old releases are rebuilt in a checkout with no lock beside it, where
       the lock check is not applicable (it passed in r13 and r17), and
       their final DEFs are held to the release runs' checksums;
       ``havel_trk_eco1`` and its limits leave the head
     - run r20: ``make signoff`` of ``5b31182`` without the lock, both DEFs
       equal to r13's and r15's
   * - C4
     - A spare flop with a tied clock later joins a leaf with metal only, a
       ninth load on leaves of eight, and a trial on a dummy net shows
       neither that nor shift hold on a new scan link.
     - serious
     - spare flops already sit on the tree and chains (C1); the trial makes
       a small real change into an existing cone and runs sign-off's frozen
       check with the base layers kept, timing in both modes at both
       corners and the electrical checks
     - run r21, ``make metal-trial`` on a copy of the release layout
   * - C5
     - The distance of 200 um came from wire RC at the full period, but a
       small spare driving that wire costs 0.4 to 0.5 ns at the slow corner,
       against the half-cycle paths into the SRAM wrappers.
     - minor
     - the reach of each kind is derived from its drive and the old
       driver's extra load against the read-capture slack of those paths;
       stronger drives where they reach further
     - ``scripts/spare_plan.py`` (checked against the timer by
       ``--check``); distances in ``make spare-report``
   * - C6
     - Moving islands for congestion conflicts with the distance rule in
       front of the spine's north-east pin edge, and no global route was
       named.
     - minor
     - islands are placed from a global route of the placed design before
       the tree, coverage first, stepping to the nearest gcell that is not
       crowded; none in the rows in front of the spine's pin edges
     - stage report ``2_2_spares.rpt``; usage round each island in ``make
       spare-report``

Metal-only ECO review
---------------------

The plan for release 1.4, STS_CFG bit 15 (BAD_UNLOCKED) added as a
metal-only ECO on the routed release 1.3 database, was read against the
requirements, the whole plan, the released RTL and bench, the ECO and spare
scripts, and sign-off's rules on the frozen table, equivalence, ECOs and
spares. Its findings are M1 to M5.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The bound on re-routed nets was the number of nets in the change
       list, but the metal-only stage routes them with every other net free,
       and the router rips up neighbours and trunk wires. Release 1.2 changed
       about 75 nets and re-routed 167 in its first trial and 104 in its
       release layout. The trial's 8 came from one island in a quiet region,
       not from the islands beside the spine's pin edges that the register
       unit needs.
     - serious
     - the changed nets are routed in a scratch session that holds every
       other net as special wiring, and their wiring is spliced into the ECO
       DEF; the bound is the list's net count, taken before the first ECO
       run; should the splice fail, the bound comes from a scratch trial of
       the same list on the same islands, and the run record says so
     - ECO sign-off, frozen check and its ``nets_rerouted`` goal; the
       metal-only stage's routing with every other net held, and its splice
       (r23: 31 nets re-routed for 31 in the list; r24: goal met)
   * - M2
     - The STS_CFG read select taps address decode nets that repair built up
       to the Liberty fanout limit of 8, the same nets that the release 1.2
       ECO had to buffer. One more spare input makes 9 pins, the electrical
       check fails, and no buffer may be added. Reset and tracker nets stand
       at the limit as well.
     - serious
     - every net that gains a load is checked in the list; at 8 pins the
       load moves to another net of the same value, or a spare buffer takes
       over some existing sinks together with the new ones and the path of
       each moved sink is timed again; the clear joins a reset net of 7 pins
       or fewer
     - ECO sign-off, electrical check (r24, 19 of 19); the fanout table of
       the change list, at most 6 pins after
   * - M3
     - With LOCK_MIN above the channel's prompt magnitude the loop never
       locks, the lock counter stays below 4 and LOCK_LOST is never set. The
       CIR is then combined wholly out of lock with CIR_BAD clear, which is
       the case the change is meant to catch.
     - serious
     - the enable covers any CIR combined out of lock (BAD_UNLOCKED), so
       CIR_BAD is also set at ``comb_start`` when ``trk_lock`` is low
     - ECO bench ``control``: an STS that never locks, with BAD_UNLOCKED
       at 1 (r24)
   * - M4
     - The planned row for a lane event in the cycle of an update said that
       nothing sets CIR_BAD, which reads as CIR_BAD clear. The lane's stream
       error has already set it one edge earlier, in the same STS.
     - minor
     - the row says that LOCK_LOST is not set and that CIR_BAD already
       reads 1 from the stream error
     - ECO bench ``lane_reset`` (r24)
   * - M5
     - Firmware written for release 1.3 does see a change if it writes ones
       to STS_CFG. The released ``regs`` run writes 0xFFFFFFFF and expects
       0x7FFF back, but release 1.4 reads 0xFFFF and leaves BAD_UNLOCKED at 1.
     - minor
     - the condition is stated: bit 15, like every unlisted bit, is written
       as 0; the bench change moves the ``regs`` run's read-back mask for
       STS_CFG to 0xFFFF
     - ECO bench ``regs`` (mask 0xFFFF, r24); integration notes, "Bring-up"

Derivative review
-----------------

The plan for release 1.5 and the 32-tap derivative ``havel_trk32`` was read
against the requirements, the whole plan, the released RTL, bench, design
description, floorplan and view scripts, the early runs at 32 taps (r01,
r02) and sign-off's rules on benches, the lock and the frozen table. Its
findings are D1 to D5.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Sign-off runs one bench with the design standing once as ``dut`` on
       the RTL and on the synthesized and final netlists, and the bench may
       not override parameters. With the bench's ``havel_trk dut`` at the
       top's default, a 32-tap configuration simulates 24 taps (ID
       0x48545218, every 32-tap case fails its check, and RTL equivalence
       compares 24-tap RTL with a 32-tap netlist). A parameter passed down
       fails the design check for both products, and a netlist whose top is
       ``havel_trk32`` cannot elaborate ``havel_trk``.
     - serious
     - each product has its own design description, whose defines set the
       top's name and the TAPS default; the bench instantiates the top
       through a define; the twelve run names stay, so the power workload
       finds its run
     - run r29: the bench at both tap counts
   * - D2
     - With the correlator in one band writing the other band's four macros
       (256 bits) and the read select in the other band reading the first
       band's four (256 bits), 512 bits cross the spine, twice the 24-tap
       block's, whose zero overflow had a margin of 1 to 2 tracks (r18).
       The short way is the cell-free west corridor, which overflowed by
       2,962 tracks with this placement in r02.
     - serious
     - tap groups placed by band beside their macros' wrappers, so that only
       the chip bus and the weights cross for the writes; read and tap
       selects split by band where the placement shows the crossing as the
       cause; zero overflow at the first 32-tap global route before the
       outline is frozen
     - run r31: first placement and congestion at 32 taps
   * - D3
     - Making every RTL change for both products re-spins the released
       24-tap block for a derivative-only change, such as a pipeline stage.
       Its final DEF then leaves release 1.5's, and the derivative waits on
       closing a 24-tap layout again, with 1 to 2 tracks of overflow margin
       and 0.95 mW below its power goal, for a change it does not need.
     - serious
     - derivative-only changes selected by TAPS; the 24-tap synthesis
       proved equal to release 1.5's; make holds the 24-tap final DEF to
       release 1.5's checksum; a change that both need is made for both and
       both are signed off again
     - ``make frozen-1-5``, which ``make signoff`` runs on the 24-tap
       block; run r27
   * - D4
     - The power-source stage rewrites the feed points of
       ``signoff/havel_trk.toml`` from whichever layout ran, so a 32-tap
       build leaves feed points outside the 24-tap die. Liberty is written
       with the cell name ``havel_trk``, and the views check rejects any
       other name.
     - minor
     - every output written per design (feed points and sign-off
       configuration, cell names of the views and their check, outline,
       spare plan, build folder) keyed by the make variable that chooses
       the design
     - run r33: the derivative's views and sign-off
   * - D5
     - The plan had the tracker read the prompt, early and late taps from
       the snapshot macros. It reads them from the correlator's hold
       register through one select over all taps (1,024 bits at 32 taps),
       so a floorplan after the plan would place the tracker away from the
       hold register, and a specification after it would add macro reads to
       the 48-cycle update budget, where they meet the snapshot writes on
       the single port.
     - minor
     - plan corrected: the tracker reads the hold register and sits with
       it, and its select is split by band with the others (D2)
     - run r31: first placement at 32 taps

Power recovery review
---------------------

The plan for the derivative's power recovery (release 2.1) was read against
the requirements, the whole plan, release 2.0's run records and reports, the
flow's settings and repair stages, and the derivative's limits. Its findings
are W1 to W5.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The plan read the 3.8 mW excess of the outside class as buffering
       that could be removed. A buffer's figure holds the switching of the
       net that it drives, and at the 24-tap block's count per area the
       derivative has only about 590 surplus buffers, worth about 0.5 mW.
       The baselines also mixed two releases.
     - serious
     - the cause traced instead: the outside class split into internal and
       switching power by the net group that its buffers drive, on both
       release layouts by one script, with release 1.5's layout as the
       24-tap baseline; the chip bus holds 4.9 of the 6.9 mW between the
       products
     - run r40 (``make power-groups``)
   * - W2
     - The chip bus's wire is set by the tap-group fences before each macro
       in both bands, which gave zero overflow. Pulling the groups together
       is r31's unfenced case, 1,937 tracks over, and with the floorplan
       frozen the tree, hold buffers and sizing would have to find 3.15 mW
       on their own.
     - serious
     - the derivative's fences redesigned inside the frozen outline,
       keep-out, pins and macro rows: the tap groups and the tracker in one
       fence in the upper band, the snapshot memory's shared logic east of
       the lane, a 60 um lane with cell-free corners; zero overflow at
       global route before a candidate counted
     - run r42 (candidates at global route, power beside overflow and
       slack); sign-off's power goal in r44 and the release run
   * - W3
     - Sizing bounded only by positive flow slack leaves paths below the
       slack that the spare plan's reach assumes for each kind (0.37 to
       0.79 ns), and a spare joined at full reach then fails. The metal-only
       trial's path has slack to spare and would not show it.
     - serious
     - the flow sizes for timing only, with no power recovery. The reach is
       derived again on the derivative's new placement (``make
       spare-plan``), the spare report checks the islands against it, and
       the spare slack report sets every logic cell's slow-corner slack
       against a join from its nearest island of each kind and lists the
       cells that it does not fit
     - runs r43 (``make spare-slack``) and r45 (metal-only trial on the new
       layout); the cells left are an open item
   * - W4
     - Judged at placement, the flow's power has no tree, hold or port
       buffers. The flow loads only the slow and fast corners and the kit's
       newer Liberty, and at 1.08 V the dynamic power reads about 37 mW,
       under the goal with nothing changed.
     - serious
     - the flow's power report reads the typical corner with sign-off's
       Liberty revision and the workload's activity, on the databases after
       the tree, at global route and after routing, and was compared class
       by class with sign-off once
     - run r41 (``make flow-power``, 39.33 against 46.15 mW on release
       2.0's layout, the difference in the flops' clock pins)
   * - W5
     - No legal place for a change: the only per-design flow files were the
       outline and the spare plan, a change of the shared settings moves the
       24-tap DEF off release 1.5's checksum, and the plan's ban on
       conditions in stage scripts contradicts the core reset branch.
     - serious
     - the derivative's changes stand in ``flow/settings_havel_trk32.tcl``,
       read after the shared settings, with shared defaults that change
       nothing at 24 taps (no fences, a 30 um lane, no cell-free corners)
     - ``make frozen-1-5`` in the release run (r46)

The review also noted that the tree's room is bounded by setup before the
0.6 ns skew target. The tree was not changed for power (r40 puts most of its
excess in the leaves that follow the sink count).
