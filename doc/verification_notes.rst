Verification notes
==================

The top-level testbench drives the block at its ports only and checks it
against the reference model's cases and the specification. One RTL gives two
products, havel_trk with 24 taps (release 1.5) and the derivative havel_trk32
with 32 taps, and the same bench serves both. Sign-off runs its twelve runs
in Verilator, measures coverage over them and judges mutants of the RTL by
them.

Tap count
---------

The bench takes its own tap count from the define ``HAVEL_TRK_TAPS``, which
each product's design description sets (``design.json`` at 24 taps,
``design_havel_trk32.json`` at 32), and instantiates the top through
``HAVEL_TRK_TOP``. ID must read ``{0x485452, TAPS}``, so a design whose ID
gives another tap count fails every run.

The 24-tap cases stay unchanged in ``tests/cases/<case>/``.
``model/generate_cases.py`` writes the same cases at 32 taps beside them in
``tests/cases/taps32/<case>/``, from which the bench reads at 32 taps. Both
sets share their stimulus and loop updates and differ only in the tap count,
the CIR and the combining time. The twelve run names stay, so the power
workload of the limits finds its run in both products.

Results
-------

Sign-off's design, bench, coverage and mutant checks on ``b871f9c`` give
these results (run r29).

.. list-table::
   :header-rows: 1

   * - Check
     - havel_trk (24 taps)
     - havel_trk32 (32 taps)
     - Bar
   * - bench
     - 12 of 12 runs pass, 6.6 s of simulation
     - 12 of 12 runs pass, 7.3 s of simulation
     - all, under 40 s
   * - coverage, lines
     - 99.51% (1,208 of 1,214)
     - 99.50% (1,203 of 1,209)
     - 90%
   * - coverage, branches
     - 99.06% (635 of 641)
     - 99.06% (633 of 639)
     - 90%
   * - mutants over all modules
     - 27 of 30 caught, 1 more proved equivalent
     - 28 of 30 caught, 2 more proved equivalent
     - 26 of 30
   * - mutants in control logic
     - 18 of 20 caught
     - 17 of 20 caught
     - 14 of 20

.. list-table:: FIGURE lines of the workload run (r29)
   :header-rows: 1

   * - Figure
     - 24 taps
     - 32 taps
     - Limit
   * - samples_per_cycle
     - 4.00020
     - 4.00020
     - at least 3.999
   * - update_latency_cycles
     - 38
     - 38
     - at most 48
   * - cir_latency_cycles
     - 3119
     - 4143
     - at most 4200

At 24 taps the bench gives the same verdicts and FIGURE lines as release
1.4's bench on the same RTL in all twelve runs (r29). The only difference is
in ``regs``, which now adds the STSs of case ``upper_taps``.

The first 24-tap mutant run, on ``7672ce9``, caught 0 of 30 mutants. The
top's module name then came from a macro, and sign-off's mutant runs
compiled the unmutated top file beside the mutated copy. Since ``b632f53``
the top file writes the module name out for each product, chosen by the
define ``HAVEL_TRK32``, and the 24-tap runs catch 27 of 30 and 18 of 20.

Gate-level runs of the bench at 32 taps are part of the derivative's
sign-off (run r33). Runs at 28 taps are in the section "28 taps".

Runs past the twelfth
~~~~~~~~~~~~~~~~~~~~~

Sign-off's bench takes twelve runs at most, so three more runs of the same
bench go through ``tb/run.sh``, which ``make bench`` calls for each product.
They count for no sign-off check. ``overflow_pair`` and ``late_byte``
failed on the RTL of release 2.1, ``owed_bytes`` on that of release 2.2,
and all three pass on release 2.3's (r49).

- ``overflow_pair``: both lane clocks within 3 ps of the core clock, with a
  fixed jitter pattern of up to 3 ps, so that either write-pointer sample
  can be a word old. After the bring-up, up to four STSs at PPM_INIT
  0x800000 each overflow the FIFOs, and after each one a capture on the ramp
  must pair equal counts with Q_OFFSET unchanged. A model STS of case
  ``tap_select`` then follows. On release 2.1 the first capture read I 1966
  and Q 1965 at 24 taps, and the model STS's CIR and updates were wrong
  with CIR_BAD clear.
- ``late_byte``: STS_CFG 0x2004 with bytes 0 to 30 at their deadlines and
  byte 31 first offered at ``t(272)``, ``t(288)`` and ``t(308)`` in three
  rounds, held until it moves. Byte 31 must move when first offered, no
  further byte may be taken, UNDERRUN and CIR_BAD must be set, and a model
  STS of case ``short`` must follow exactly. On release 2.1 byte 31 was
  not taken by ``cir_last`` and became the next STS's byte 0.
- ``owed_bytes``: an STS_CFG 0x2004 STS whose MAC stops sending after byte
  30, then after byte 29, so that it still owes one or two bytes at
  ``cir_last``, and in a third round an STS ended in its first sub-block by
  an STS_CFG write of one sub-block, owing 16. ``sts_ready`` must still be
  high after ``cir_last``, and UNDERRUN and CIR_BAD set in the first two
  rounds. After a CLEAR, two model STSs of case ``short`` follow, whose MAC
  offers byte 0 from ``t0``, the cycle after ``sts_start``, and holds each
  byte until it moves. Both must be exact, with every byte taken by
  ``cir_last``, and the second must take no byte before ``t0 + 3``. On
  release 2.2 the first STS after one owed byte gave a wrong CIR and
  STATUS 0x00C1 at 24 and 32 taps, and ``sts_ready`` stayed high after its
  MAC had sent every byte.

A reset of one domain that reaches some of its flops a clock edge before
the rest cannot be shown in a zero-delay simulation of the top. The register
block's unit bench therefore forces the flops that the reset reaches first
to their reset value just before a clock edge, asserts the reset just after
it and releases the forces. A read that the core has acknowledged must
return the value before a core reset that reaches ``ack_level`` and the read
register first, at each of the eight core edges before the host takes it,
and a write already passed to the core must be carried out as taken when a
host reset reaches ``req_level`` first while the bus has moved on. On
release 2.1 all 20 of these checks failed at both tap counts.

The lane reader's unit bench expects the I level back at the centre after
an overflow, 6 to 9 words with those written since, where it expected a
flushed FIFO before release 2.2. It reads 8 on the mended RTL and 2 on
release 2.1's.

Unit benches
~~~~~~~~~~~~

The correlator, snapshot memory, tracker and combiner benches and the
register block's ID check depend on TAPS, and their ``run.sh`` runs them at
both counts. The smoke bench of the top runs on each product. The CORDIC,
front-end, lane and sequencer benches do not depend on TAPS and run once.

Case upper_taps
---------------

The ``regs`` run also runs case ``upper_taps``. It has one STS for every
prompt over the upper 16 taps of the window (15 to 30 at 32 taps, 7 to 22
at 24) and one more with the main path on the early tap of the last prompt.
The phase and frequency gains are at their least, the timing term is on and
P starts 40 ppm off. The prompt tap then turns through every quadrant in
four updates, and each early and late tap shows in ``trk_ppm``. The run
grows from 592 to 735 us of simulated time, within its 900 us watchdog.

We added the case because a stuck select bit of tap 28 survived the first
32-tap mutant run. Every case then used prompt 8 or 20, and the tracker read
no tap above 21. On copies of the 32-tap RTL whose tap select holds one bit
of one tap at 0, ``regs`` now fails for these bits (r29):

.. list-table::
   :header-rows: 1

   * - Taps
     - Select bits caught
   * - 15 to 30
     - 5, 12 to 15, 21 and 28 to 31
   * - 31
     - 11 to 15 and 27 to 31

Bits 0 and 16 of a tap, and bits 0 to 10 and 16 to 26 of tap 31, were
not all covered by this case. Case ``tap_select`` below covers them.

Case tap_select
---------------

The tracker uses a tap read through its select in two ways. The prompt tap
goes whole into the CORDIC, whose phase reaches P through the frequency
term, and its magnitude goes to the lock test. The early and late taps reach
only the comparison of their magnitudes, which sets the timing term. The
first tap of the window is only ever read as early tap (prompt 1) and the
last only as late tap (prompt TAPS - 2). A stuck low bit of a large tap turns
the prompt's phase by less than one step of the CORDIC, and it turns the
timing comparison only when the early and late magnitudes lie within that
bit's weight of each other. Neither happened with the channels of the other
cases.

No bit is dropped on every path. The CORDIC takes all 16 bits of I and Q,
sign-extended to 19. The magnitude ``max + min / 2`` drops bit 0 of the
smaller part only while that part is positive; for a negative part, or for
the larger part, bit 0 changes the magnitude by one. So every select bit
can change ``trk_ppm`` or PPM for some tap values, and none is left out by
reasoning.

The ``regs`` run therefore adds case ``tap_select``. Its lanes carry noise
alone (1 ADC LSB), so every tap is a small number that changes sign from one
snapshot to the next: its high bits are set whenever it is negative, and one
LSB turns its phase by several degrees. PROMPT is rewritten between updates
during the STS, so that each tap is the prompt for a few snapshots. The
first and last taps get 40 snapshots each as early and late tap, with the
timing term on at its least step of 1. The frequency gain is 2^-5 (KFREQ
10, KTHETA 15), so a phase change of 32 moves P, and the lanes drift by
less than one sample.

.. list-table:: STSs of tap_select
   :header-rows: 1

   * - STS
     - Snapshots at 24 / 32 taps
     - Prompt 1 and TAPS - 2
     - Other prompts
   * - 0
     - 200 / 248 (4 segments)
     - 40 snapshots each
     - 6 snapshots each
   * - 1
     - 100 / 124 (4 segments)
     - 20 snapshots each
     - 3 snapshots each
   * - 2
     - 8 / 8 (1 segment)
     - none
     - prompt TAPS - 6 (18 / 26) for all 8

STS 2 was added in r39 for bits 0 and 17 of tap 26, which the two sweeps
leave uncaught at 32 taps (see below). Its lanes carry noise drawn after
that of the sweeps (``noise_kept`` in the generator), so STSs 0 and 1 keep
the lanes and expected files of r34 line for line, and every bit that
they catch stays caught.

The case was chosen with ``model/select_faults.py``, which runs the model
with one select bit held at 0 and compares updates, lock, PPM and CIR with
the fault-free run. With ``registers`` and ``upper_taps`` beside it, the
model reaches 768 of 768 select bits at 24 taps and 1024 of 1024 at 32,
against 467 of 1024 for ``upper_taps`` alone at 32. The lanes take 672 KiB
at 24 taps and 832 KiB at 32, so the generator's limit for a set rises
from 3 to 4 MiB.

``make select-faults`` (``tests/select/run.sh``) then runs ``regs`` on a
scratch copy of the RTL whose select reads the hold register through a mask,
with plusargs that hold one bit of one tap at 0, once for every bit of every
tap. It checks first that the copy with no fault passes. ``FAULTS="26:0
26:17"`` runs only the listed bits (tap:bit), and a list outside the
window is refused before the build.

In r34 the two sweeps caught 1022 of the 1024 bits at 32 taps. Bits 0 and
17 of tap 26 (bit 0 of I and bit 1 of Q) were missed, and the model gave
the same two misses: bit 0 turned the prompt's phase at some updates of
both sweeps, but by less than the 32 that P, ``loop_dtheta`` (phase /
2^15), the lock test or the combiner (phase / 2^6) would show, and bit 17
changed no update at all. Both bits can change an output for other tap
values, so they were missed by chance of the noise, not because of the
design. STS 2 was added for them, and the model reaches both in it.

With STS 2, ``make DESIGN=havel_trk32 select-faults`` catches every bit.
It took 16 minutes on 4 cores (r39):

.. list-table:: Select bits held at 0 at 32 taps, run ``regs``
   :header-rows: 1

   * - Bits
     - r34
     - r39
   * - taps 0 to 25 and 27 to 31, all bits
     - caught
     - caught
   * - tap 26, bits 0 and 17
     - missed
     - caught in STS 2
   * - all select bits
     - 1022 of 1024
     - 1024 of 1024

The first failing part of ``regs`` is ``registers`` for 64 bits,
``upper_taps`` for 441, and STS 0, 1 and 2 of ``tap_select`` for 511, 6 and
2.

STS 2 takes the lane word count past 2^16, which CHIP0 holds modulo 2^16.
The bench therefore unwraps every CHIP0 read after a run's first around
the word that it predicts from the first. Before that change, ``regs``
failed on the RTL with ``chip 0 at stream word -10793, outside the model's
results around 54743``.

The case adds 1.0 s to ``regs`` at 24 taps (1.4 s before, 2.4 s after),
and about 430 us of simulated time at 32 taps, within a watchdog raised
from 900 us to 1.3 ms (r34). STS 2 adds about 12 us at 32 taps (1,185 us in all), with 115 us left
to the watchdog, and no measurable wall time (r39). ``make bench`` in CI,
with its mutant runs, grew from 5 min 30 s to 6 min 2 s at 24 taps in r34,
and took 6 min 9 s in r39. No run at 24 taps with held select bits was
made. The generic select at 24 taps reads the same 32 bits of a tap, and
the model reached all 768 there in quick mode with the sweeps alone (r34).

28 taps
-------

The specification accepts 28 taps, which no product uses. ``make
bench-taps28`` lints the top with ``HAVEL_TRK_TAPS`` at 28, has the model
write all thirteen cases at 28 taps into ``build/taps28/tests/cases/taps28``
and runs every run of ``tb/run.sh`` there at RTL, through its ``RUN_DIR``:
the twelve of sign-off's bench and the three past the twelfth. The cases stay in the build folder: they take 3.2 MiB, are
written again in about 20 seconds from the committed generator, and belong
to no product, so they would only be a third set to keep in step. There is
no synthesis, layout or sign-off at 28 taps.

Lint passes, and all twelve runs passed in r34. On release 2.3's RTL all
fifteen pass, and ``owed_bytes`` failed on release 2.2's (r49). ID reads 0x4854521C. The CIR
latency is 3,631 cycles, 512 more than at 24 taps for two more tap pairs of
256 reads. Samples per cycle (4.00020) and the update latency (38) are as
at the other counts. Mutants, coverage and held select bits were not run
at 28 taps.

Runs outside CI
---------------

These take too long for CI and run by hand after a change to what they
cover.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Time on 4 cores
   * - ``make DESIGN=havel_trk32 bench``
     - lock, design, bench and mutants at 32 taps
     - about 7 minutes
   * - ``make DESIGN=havel_trk32 select-faults``
     - ``regs`` once for every select bit held at 0, at 32 taps
     - 16 minutes
   * - ``make bench-taps28``
     - lint and the twelve runs at 28 taps
     - 1.5 minutes
   * - ``make mutant-proofs``
     - the proofs of the equivalent mutants, for the product that DESIGN
       names
     - a few minutes
   * - ``make mutant-power-only``
     - the memory unit bench on copies with the power-only survivors
     - about 2 minutes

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
needs them. The two holds made the run grow from 63 us to 592 us of
simulated time.

Two broken copies of the register block show that the check fails when it
should. A count that wraps past 65,535 reads 0x012B at "IGNORED held at its
limit", and a count that stops at 65,534 fails at "IGNORED at its limit".

Surviving mutants
-----------------

Four mutants survive the bench at 24 taps and five at 32. The draws differ
between the counts, so the same change may carry another number in each.
Sign-off's own proof of a mutant runs on the whole design for a bounded
time, and it now proves mutant 5 equivalent at both counts.

.. list-table::
   :header-rows: 1

   * - Mutant, 24 / 32 taps
     - Place
     - Change
     - Outcome
   * - 5 / 5
     - ``trk_snap_mem.sv:48``
     - the read select ``macro_sel_data`` has no reset
     - proved equivalent, by sign-off and by ``tests/mutants/run.sh``
   * - 8 / 8
     - ``trk_sram_256x16.sv:53``
     - the write request stuck at 1 in the phase wrapper's launch gate
       enable, so the launch flops are clocked in every cycle
     - power only, caught by the memory unit bench
   * - 24 / 30
     - ``trk_snap_mem.sv:30``
     - ``rd_macro == m`` stuck at 1 for macro 4, which is then read with
       every snapshot read
     - power only, caught by the memory unit bench
   * - none / 104
     - ``trk_sram_512x64.sv:53``
     - the write request stuck at 1 in the launch gate enable of snapshot
       macro 7
     - power only, caught by the memory unit bench
   * - 104 / 105
     - ``trk_correlator.sv:165``
     - ``bytes_owed`` has no reset
     - proved equivalent by ``tests/mutants/run.sh``
   * - 107 / 108
     - ``trk_tracker.sv:240``
     - ``step == STEP_SUM`` stuck at 1 over the clipping of ``P'``, so
       ``ppm_next`` takes the clipped sum in every active tracker step
     - proved equivalent by ``tests/mutants/run.sh``

``make mutant-proofs`` runs the proofs for havel_trk and ``make
DESIGN=havel_trk32 mutant-proofs`` for the derivative. The memory unit bench
catches the power-only survivors at both counts. ``make mutant-power-only``
(``tests/mutants/power_only.sh``) makes each of them as sign-off describes
it in a copy of the RTL, mutant 104 of the 32-tap draw in macro 7 alone,
and requires the bench to pass on the RTL as written and to fail on every
copy. Sign-off does not count a unit bench, so they stay survivors there.

On the RTL of release 2.3 (r49) the draws catch 28 of 30 and 18 of 20 in
control logic at 24 taps, and 28 of 30 and 17 of 20 at 32 taps. The
survivors are the changes of release 2.2's draws, the tracker's renumbered.

.. list-table:: Survivors and their answers (r49)
   :header-rows: 1

   * - Mutant, 24 / 32 taps
     - Answer
     - Shown by
   * - 5 / 5
     - proved equivalent
     - sign-off, ``make mutant-proofs``
   * - 104 / 105
     - proved equivalent
     - ``make mutant-proofs``
   * - 107 / 108
     - proved equivalent
     - ``make mutant-proofs``
   * - 8 / 8
     - caught by the memory unit bench: ``FAIL phase macro address or data
       pins changed while idle``
     - ``make mutant-power-only``
   * - 24 / 30
     - caught by the memory unit bench: ``FAIL snapshot macro 4 enables MEN
       1 WEN 0 REN 1, expected 0 0 0``
     - ``make mutant-power-only``
   * - none / 104
     - caught by the memory unit bench: ``FAIL snapshot macro 7 address or
       data pins changed while idle``
     - ``make mutant-power-only``

Macro enables
~~~~~~~~~~~~~

The specification fixes when each macro is used. All snapshot macros are
written together in the two cycles after each snapshot strobe. The combiner
reads macro ``m`` only for tap pairs ``2m`` and ``2m + 1``, one word per
snapshot each, and reads the phase macro with every snapshot read. The phase
macro is written once per snapshot. In an STS of ``S`` snapshots a snapshot
macro is therefore enabled in ``4S`` cycles and the phase macro in
``(TAPS/2 + 1) S``.

Mutant 24 (30 at 32 taps) also enables macro 4 for the reads of the other
snapshot macros, ``10S`` cycles more per STS at 24 taps and ``14S`` at 32,
and the read select keeps its data off ``rd_data``. A wrapper that holds MEN
high in every cycle without WEN or REN, as mutant 30 of release 1.0's draw
did in macro 2, is ignored by the macro. Both cost power and change nothing
else, so no port of the block can show them. The testbench observes ports
only, and sign-off's design check refuses a bench that reaches inside the
design (item ``bench/inside``), which a monitor bound to the macro model
would do. Both therefore stay survivors of the top-level bench.

The unit bench of the memories (``tests/unit/corr/mem_tb.sv``, run by
``make units`` at both counts) checks the enables at the macro pins instead.
At every falling edge, where the wrapper launches them, each macro's MEN, WEN
and REN must equal what that cycle's requests call for: a write to every
snapshot macro, a read of the selected one only, and a write winning over a
read. The bench passes on the RTL. At 24 taps a copy with mutant 24 fails in
264 cycles (macro 4 enabled for reads of other macros), and a copy whose
snapshot wrapper holds MEN high fails in 4,613 cycles (MEN high with neither
WEN nor REN, in every snapshot macro).

Idle pins
~~~~~~~~~

The wrappers clock their address and data launch flops only in a cycle that
reads or writes the macro. Mutant 8 opens the phase wrapper's launch gate in
every cycle, so its address and data pins follow the inputs while the macro
is idle, which again costs power and shows at no port. The same unit bench
checks, at every falling edge, that each macro's address and data pins keep
their values in a cycle that neither reads nor writes it, and drives moving
addresses and data through 40 idle cycles. On a copy with mutant 8 it fails
in 260 cycles at 24 taps, when the fill goes on past the phase macro's 256
words. The same change in the snapshot wrapper, mutant 104 of the 32-tap
draw, fails in every snapshot macro. Copies with the snapshot launch gate
always open and with macro 4 read on every read fail at both counts (r29).

Equivalent mutants
~~~~~~~~~~~~~~~~~~

Mutant 107 (108 at 32 taps). ``ppm_next`` is read only in the update cycle,
when ``loop_ppm`` and ``trk_ppm`` take it, 27 steps after the snapshot
strobe. It is written in STEP_SUM (step 17) with ``P'`` clipped from
``loop_ppm`` and ``correction``. ``correction`` changes only in step 16 and
``loop_ppm`` only at the update, so every write of the mutant between
STEP_SUM and the update stores the same value. Writes after the update, and
those before STEP_SUM of the next snapshot, are overwritten in STEP_SUM
before anything reads them. A snapshot strobe or an accepted start restarts
the steps, so no update is reached without passing STEP_SUM.

Mutant 104 (105 at 32 taps). ``bytes_owed`` is read only through
``byte_drop``, which needs ``sts_active``. A reset clears ``sts_active``, and
only an accepted start sets it again, with the flush that clears
``bytes_owed`` at the same edge. Without its reset the count can differ only
while ``sts_active`` is low, when nothing reads it.

Mutant 5. After a reset every macro's capture register reads zero, and it
changes only two cycles after a read request of its macro, in the same edge
at which that request reaches ``macro_sel_data``. Until then the select
chooses among zeros, so a select kept from before the reset gives the same
read data.

``tests/mutants/run.sh`` proves all three with Yosys, ABC and SymbiYosys at
the tap count of the product's design description, making each mutant from
the files in ``rtl/``:

- The tracker's mutant is proved on a miter of the tracker as written and
  the changed copy, with every input free, the clock toggling at every step
  and all registers starting at zero. ABC's ``dprove`` (phase abstraction,
  then induction) proves the 84 output bits equal.
- The correlator's mutant is proved by a check bound into the correlator,
  which keeps a copy of ``bytes_owed`` without reset, updated as the mutant
  updates its own, and asserts that it equals the correlator's whenever
  ``sts_active`` is high. Since the count is read only through
  ``byte_drop``, this covers the mutant's whole difference. PDR proves it
  from any start state, with the reset asserted until the first clock edge.
- Mutant 5 is proved by a check bound into the snapshot memory, which keeps
  a copy of the read select without reset, selects the macros' read data by
  it and asserts in every cycle that the result equals ``rd_data``. The
  macros stand in as modules whose read data take any value in every cycle.
  PDR proves it from any start state.

Each proof is also run on a change that is not equivalent, and must fail
there. ``P'`` written in STEP_LOAD instead is found different by ABC's
bounded search, a copy of ``bytes_owed`` that the flush does not clear
fails, and a select copy loaded a cycle early from ``rd_macro`` fails too.
The script passes only when all six outcomes are as stated, and it reports
the draw's numbers of the product it runs for. A miter that does not build
fails the script.

The equivalence checker of the flow, run on mutant 107 against the tracker
as written with registers free to differ, gave no answer within its budget
of 900 s, because ``ppm_next`` does differ in the steps where nothing reads
it. The open tools stand in for that reason.

LOCK_LOST
---------

Release 1.2 added LOCK_LOST by patches to the released bench, model and unit
benches. From release 1.3 on, the patched files are the project's own, and
the checks below run on them in ``make ci`` and ``make signoff``. The model
generates the released 24-tap case files byte for byte. The bench keeps its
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
by the model's self-test.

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
