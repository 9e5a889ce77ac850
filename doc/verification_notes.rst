Verification notes
==================

The top-level testbench drives the block at its ports only and checks it
against the reference model's cases and the specification. Sign-off runs its
twelve runs in Verilator, measures coverage over them and judges mutants of
the RTL by them. On the RTL of release 1.3, which holds release 1.2's
function, sign-off's bench, coverage and mutant checks give these results
(run r19).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - bench
     - 12 of 12 runs pass
     - all
   * - coverage, lines
     - 99.5% (1,201 of 1,207)
     - 90%
   * - coverage, branches
     - 99.1% (632 of 638)
     - 90%
   * - mutants over all modules
     - 28 of 30 caught, 2 more proved equivalent by sign-off (release run
       r13); 27 and 1 in the first run on this RTL
     - 85%
   * - mutants in control logic
     - 18 of 20 caught
     - 70%

IGNORED at its limit
--------------------

The ``regs`` run counts IGNORED up to its limit of 65,535. An ``sts_start``
that the tracker does not accept is counted at every edge that samples it
high, so while the tracker is disarmed the run holds ``sts_start`` high and
ignores one start a cycle. It then reads the register at each step below.

.. list-table::
   :header-rows: 1

   * - Step
     - IGNORED
   * - 65,534 starts after a CLEAR
     - 0xFFFE
   * - one more start
     - 0xFFFF
   * - 300 more starts
     - 0xFFFF
   * - CLEAR
     - 0
   * - one more start
     - 1

Every read compares all 32 bits, so a count that spills into bit 16 fails
too. The lane and host clocks stop during the two long holds, since nothing
needs them. The run grows from 63 us to 592 us of simulated time. In two
sign-off bench runs made one after the other on a loaded machine, the
``regs`` run took 0.21 s and then 1.30 s in Verilator, and the twelve runs
4.98 s and 5.14 s, of which the difference is mostly noise in the long runs.

Two broken copies of the register block show that the check fails when it
should. A count that wraps past 65,535 reads 0x012B at "IGNORED held at its
limit", and a count that stops at 65,534 fails at "IGNORED at its limit".

Surviving mutants
-----------------

Five mutants of the default draw survive the bench. Sign-off's own proof of
a mutant runs on the whole design for a bounded time. It proved mutant 5
equivalent on the RTL of release 1.0 and in runs r12 and r13, and left it
undecided in the first run on the RTL of 1.1. It decides none of the
others.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Outcome
   * - 5
     - ``trk_snap_mem.sv:48``
     - the read select ``macro_sel_data`` has no reset
     - proved equivalent
   * - 8
     - ``trk_sram_256x16.sv:53``
     - the write request stuck at 1 in the phase wrapper's launch gate
       enable, so the launch flops are clocked in every cycle
     - power only, no port shows it
   * - 22
     - ``trk_snap_mem.sv:30``
     - ``rd_macro == m`` stuck at 1 for macro 4, which is then read with
       every snapshot read
     - power only, no port shows it
   * - 105
     - ``trk_correlator.sv:152``
     - ``bytes_owed`` has no reset
     - proved equivalent
   * - 107
     - ``trk_tracker.sv:207``
     - ``step == STEP_SUM`` stuck at 1 over the clipping of ``P'``, so
       ``ppm_next`` takes the clipped sum in every active tracker step
     - proved equivalent

Macro enables
~~~~~~~~~~~~~

The specification fixes when each macro is used. All snapshot macros are
written together in the two cycles after each snapshot strobe. The combiner
reads macro ``m`` only for tap pairs ``2m`` and ``2m + 1``, one word per
snapshot each, and reads the phase macro with every snapshot read. The phase
macro is written once per snapshot. In an STS of ``S`` snapshots a snapshot
macro is therefore enabled in ``4S`` cycles and the phase macro in
``(TAPS/2 + 1) S``.

Mutant 22 also enables macro 4 for the reads of the other five snapshot
macros, ``10S`` cycles more per STS, and the read select keeps its data off
``rd_data``. A wrapper that holds MEN high in every cycle without WEN or REN,
as mutant 30 of release 1.0's draw did in macro 2, is ignored by the macro.
Both cost power and change nothing else, so no port of the block can show
them. The testbench observes ports only, and
sign-off's design check refuses a bench that reaches inside the design (item
``bench/inside``), which a monitor bound to the macro model would do. Both
therefore stay survivors of the top-level bench.

The unit bench of the memories (``tests/unit/corr/mem_tb.sv``, run by
``make units``) checks the enables at the macro pins instead. At every falling
edge, where the wrapper launches them, each macro's MEN, WEN and REN must equal
what that cycle's requests call for: a write to every snapshot macro, a read
of the selected one only, and a write winning over a read. The bench passes
on the RTL. On a copy with mutant 22 it fails in 264 cycles (macro 4 enabled
for reads of other macros). A copy whose snapshot wrapper holds MEN high
fails in 4,613 cycles (MEN high with neither WEN nor REN, in every snapshot
macro).

Idle pins
~~~~~~~~~

The wrappers clock their address and data launch flops only in a cycle that
reads or writes the macro. Mutant 8 opens the phase wrapper's launch gate in
every cycle, so its address and data pins follow the inputs while the macro
is idle, which again costs power and shows at no port. The same unit bench
checks, at every falling edge, that each macro's address and data pins keep
their values in a cycle that neither reads nor writes it, and drives moving
addresses and data through 40 idle cycles. On a copy with mutant 8 it fails
in 260 cycles, when the fill goes on past the phase macro's 256 words. The
same change in the snapshot wrapper fails in every snapshot macro.

Equivalent mutants
~~~~~~~~~~~~~~~~~~

Mutant 107. ``ppm_next`` is read only in the update cycle, when
``loop_ppm`` and ``trk_ppm`` take it, 27 steps after the snapshot strobe. It
is written in STEP_SUM (step 17) with ``P'`` clipped from ``loop_ppm`` and
``correction``. ``correction`` changes only in step 16 and ``loop_ppm`` only
at the update, so every write of the mutant between STEP_SUM and the update
stores the same value. Writes after the update, and those before STEP_SUM of
the next snapshot, are overwritten in STEP_SUM before anything reads them. A
snapshot strobe or an accepted start restarts the steps, so no update is
reached without passing STEP_SUM.

Mutant 105. ``bytes_owed`` is read only through ``byte_drop``, which needs
``sts_active``. A reset clears ``sts_active``, and only an accepted start
sets it again, with the flush that clears ``bytes_owed`` at the same edge.
Without its reset the count can differ only while ``sts_active`` is low,
when nothing reads it.

Mutant 5. After a reset every macro's capture register reads zero, and it
changes only two cycles after a read request of its macro, in the same edge
at which that request reaches ``macro_sel_data``. Until then the select
chooses among zeros, so a select kept from before the reset gives the same
read data.

``tests/mutants/run.sh`` proves all three with Yosys, ABC and SymbiYosys,
making each mutant from the files in ``rtl/``:

- Mutant 107 is proved on a miter of the tracker as written and the changed
  copy, with every input free, the clock toggling at every step and all
  registers starting at zero. ABC's ``dprove`` (phase abstraction, then
  induction) proves the 84 output bits equal in about 30 s.
- Mutant 105 is proved by a check bound into the correlator, which keeps a
  copy of ``bytes_owed`` without reset, updated as the mutant updates its
  own, and asserts that it equals the correlator's whenever ``sts_active``
  is high. Since the count is read only through ``byte_drop``, this covers
  the mutant's whole difference. PDR proves it in about 2 s from any start
  state, with the reset asserted until the first clock edge.
- Mutant 5 is proved by a check bound into the snapshot memory, which keeps
  a copy of the read select without reset, selects the macros' read data by
  it and asserts in every cycle that the result equals ``rd_data``. The
  macros stand in as modules whose read data take any value in every cycle.
  PDR proves it in about 6 s from any start state.

Each proof is also run on a change that is not equivalent, and must fail
there. ``P'`` written in STEP_LOAD instead is found different by ABC's
bounded search in frame 55, a copy of ``bytes_owed`` that the flush does not
clear fails at step 3, and a select copy loaded a cycle early from
``rd_macro`` fails too. The script passes only when all six outcomes are as
stated, and takes about 80 s.

The equivalence checker of the flow, run on mutant 107 against the tracker
as written with registers free to differ, gave no answer within its budget
of 900 s, because ``ppm_next`` does differ in the steps where nothing reads
it. The open tools stand in for that reason.

LOCK_LOST
---------

Release 1.2 added LOCK_LOST by patches to the released bench, model and unit
benches. From release 1.3 on, the patched files are the project's own, and
the checks below run on them in ``make ci`` and ``make signoff``. The model
generates the case files byte for byte as released. The bench keeps its
twelve runs. Its expected LOCK_LOST is set by a fall of
the expected per-update lock bit within one STS, taken from the model's
bits for the chip-0 word actually read, and is cleared by every CLEAR write
and core reset. STATUS bit 12 is checked after every STS and in the status
read after each arming CLEAR. Five STSs have no model bits (the cut and
re-armed STSs of ``lane_reset``, the overflow STS of ``control``, the
one-word-off STS of ``pairing`` and the STS added to ``core_reset``), and
there the bench takes the ``trk_lock`` bits seen at the port. At the words
that the bench reads, only ``control`` loses lock.

- ``control``: STS 0 locks at update 3 and loses lock at update 6, whose
  edge is core cycle 1691. The run first measures, with PPM reads aimed at
  updates 0 to 5, that a host access reaches the core 14 core edges after
  the host clock restarts, and then places a CLEAR so that it acts at edge
  1691. LOCK_LOST must read 1 after ``cir_last``, since a set in the CLEAR
  cycle wins, and 0 after the arming CLEAR of STS 1.
- ``lane_reset``: lane I is reset while locked, and lane Q is reset so that
  its lane event falls in the cycle of update 12, whose lock test fails
  because LOCK_MIN is 0xFFFF. The run checks that ``trk_lock`` is still high
  after the third edge and that ``trk_valid`` is high and ``trk_lock`` low at
  the fourth, so both meet in one cycle. A third reset comes after arming,
  with the lock still held. LOCK_LOST stays 0 in all three.
- ``restart``: STSs 1 and 2 are accepted while ``trk_lock`` is 1; LOCK 0 and
  LOCK_LOST unchanged in a STATUS read 4 cycles after the start, and 0
  after each STS.
- ``core_reset``: 0 at power-up and in the first STATUS read after the
  mid-STS core reset (now over bits 0 to 12). An added STS (case ``spacing``,
  STS 0) locks at update 11 and loses lock at update 12 after a LOCK_MIN
  write, so the bit reads 1, and 0 after each of the four core resets.

Each new check was seen to fail on a wrong RTL in a copy: bit 12 tied to 0
or not sticky (``control``, ``core_reset``), CLEAR winning over a set or not
clearing (``control``), no core reset of the bit (``core_reset``), a set on
a lane event (``lane_reset``, only the same-cycle case), a set whenever a
lane event clears a lock (``lane_reset``), a set on an accepted start
(``restart``, ``spacing``, ``lane_reset``), a set without the update term
(``lane_reset``), a threshold of 5 (``core_reset``, only the added STS) and
the bit inverted (every run tried). Moving the bench's CLEAR one edge later
fails correct RTL in ``control``, and one edge earlier lets the RTL in which
CLEAR wins pass, so the CLEAR sits on the set's edge.

The tracker's unit bench checks ``lock_lost_set`` against the model in every
cycle, with 14 directed loss sequences (a loss at count 3 against count 4,
a failed test in the cycle of a lane event, of an accepted start and of
both), and the register block's bench checks bit 12 against a set, CLEAR, a
set in the CLEAR cycle from 0 and from 1, and core reset. Eighteen wrong
RTL copies were each caught by the bench they aim at, and 16 wrong models
by the model's self-test. The case files are unchanged: the patched model's
generator writes them byte for byte as released.

Weaknesses found:

- The CLEAR in ``control`` is placed from the measured host-to-core delay
  and the plan's statement that LOCK_LOST is set at the edge where
  ``trk_lock`` falls. A change of either moves it, and the run then fails
  rather than passing unchecked.
- In ``trk_tracker``, ``lock_count >= 4`` always equals ``trk_lock``, so a
  mutant that swaps one for the other cannot be caught.
- The register block's released check of CLEAR while hardware sets a bit
  holds ``set_underrun`` through the whole write, so it cannot tell whether
  CLEAR wins for the older sticky bits. Bit 12 is checked with a one-cycle
  set in exactly the CLEAR cycle.
- The tracker bench places an accepted ``sts_start`` only in the update
  cycle or the one after. At the ports the two cannot meet, since a start
  is accepted only while the block is idle.
