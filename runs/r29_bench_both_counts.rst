r29: bench, model and unit benches at 24 and 32 taps
====================================================

The top-level bench takes its tap count from a parameter of its own,
``TAPS = `HAVEL_TRK_TAPS``, which each product's design description sets,
and no longer from the ID register. ID must read ``{0x485452, TAPS}``
(0x48545218 at 24 taps, 0x48545220 at 32), and a design whose ID gives
another tap count fails every run. The 24-tap cases stay in
``tests/cases/<case>/`` as released. The model writes a 32-tap set of the
same cases into ``tests/cases/taps32/``, and ``DESIGN_JSON=design_havel_trk32.json
bash tb/run.sh`` runs the derivative. The unit benches that depend on TAPS
run at both counts from their own ``run.sh``.

The changes went in as ``84dc2a0`` (bench), ``bde0621`` (model and 32-tap
cases), ``7672ce9`` (unit benches and mutant proofs), ``b871f9c`` (case
``upper_taps``, below) and ``76b682c`` (mutant numbers at 32 taps). The
figures below are from ``b871f9c``, which holds the RTL up to the
three-level tap select of ``46708c3``, run in a worktree with no other
sources beside it.

Cases at 32 taps
----------------

A first 32-tap set placed each later STS by its own combining time, 4 words
a snapshot later than at 24 taps. The generator's own check then failed:
STS 1 of ``control`` no longer reached the upper limit of P, since an STS
that starts at the limit reaches it or not by the noise it meets. Both sets
now place their STSs by the 24-tap combining time. They share their
stimulus and the loop's updates, and the 32-tap set differs only in the tap
count, the CIR and the combining time. ``generate_cases.py --check``
compares both sets (2,471 KiB at 24 taps, 2,534 KiB at 32, each within the
3 MiB limit). The existing 24-tap files are byte-identical to the released
ones, and sign-off's lock check passes.

Runs
----

The twelve runs were made with ``bash tb/run.sh`` at both counts, and with
release 1.4's bench (``5d3546d``, with the top instantiated through
``HAVEL_TRK_TOP``) on the same RTL at 24 taps. The STS column counts the STSs compared with the model. ``lane_reset``
and ``host_reset`` check the ports against their own expectations.

.. list-table::
   :header-rows: 1

   * - Run
     - STSs
     - 24 taps
     - 32 taps
     - Release 1.4's bench, 24 taps
   * - workload
     - 1
     - pass
     - pass
     - pass
   * - ppm_neg
     - 1
     - pass
     - pass
     - pass
   * - short
     - 2
     - pass
     - pass
     - pass
   * - spacing
     - 3
     - pass
     - pass
     - pass
   * - restart
     - 3
     - pass
     - pass
     - pass
   * - busy
     - 2
     - pass
     - pass
     - pass
   * - lane_reset
     - 0
     - pass
     - pass
     - pass
   * - core_reset
     - 1
     - pass
     - pass
     - pass
   * - host_reset
     - 0
     - pass
     - pass
     - pass
   * - pairing
     - 3
     - pass
     - pass
     - pass
   * - regs
     - 19 (2 in release 1.4's bench)
     - pass
     - pass
     - pass
   * - control
     - 4
     - pass
     - pass
     - pass

.. list-table:: FIGURE lines of the workload run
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

The CIR latency grows by 1,024 cycles, four more tap pairs of 256 reads, as
the plan expects. At 24 taps the changed bench and release 1.4's bench print
the same verdict and FIGURE lines in all twelve runs. Their logs are equal
line for line apart from the source line of ``$finish`` and the wall time,
except in ``regs``, where the changed bench adds the 17 STSs of
``upper_taps``. The same comparison before that case gave equal logs in
all twelve runs, on the RTL of ``19cd03e`` and again of ``0701187``.

Sign-off
--------

``signoff run signoff/havel_trk.toml --only design,bench,coverage,mutants
-j 4`` and the same for ``signoff/havel_trk32.toml``, one after the other,
took 12 and 14 minutes, with a load of about 20 on the machine's 15 cores.

.. list-table::
   :header-rows: 1

   * - Check
     - havel_trk (24 taps)
     - havel_trk32 (32 taps)
     - Bar
   * - design
     - 14 of 14
     - 14 of 14
     - all
   * - bench
     - 18 of 18, 6.6 s of simulation
     - 18 of 18, 7.3 s of simulation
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
     - 27 of 30, 1 more proved equivalent
     - 28 of 30, 2 more proved equivalent
     - 26 of 30
   * - mutants in control logic
     - 18 of 20
     - 17 of 20
     - 14 of 20

The draw differs between the counts, and the same change may carry another
number in each. Every survivor is answered outside the top-level bench:

.. list-table::
   :header-rows: 1

   * - Mutant, 24 / 32 taps
     - Change
     - Outcome
   * - 5 / none (proved by sign-off)
     - ``macro_sel_data`` has no reset
     - proved equivalent by ``tests/mutants/run.sh`` at both counts
   * - 8 / 8
     - the phase wrapper's launch gate open in every cycle
     - power only, caught by the memory unit bench at both counts
   * - 22 / 28
     - macro 4 read with every snapshot read
     - power only, caught by the memory unit bench at both counts
   * - none / 105
     - the launch gate of snapshot macro 7 open in every cycle
     - power only, caught by the memory unit bench in each of the eight macros
   * - 105 / 106
     - ``bytes_owed`` has no reset
     - proved equivalent by ``tests/mutants/run.sh``
   * - 107 / 108
     - ``P'`` clipped in every tracker step
     - proved equivalent by ``tests/mutants/run.sh``

``tests/mutants/run.sh`` gives all six outcomes as stated at both counts,
with the 32-tap draw's numbers at 32 taps.

A survivor of the tracker's select
----------------------------------

The first 32-tap run, on ``0701187`` with the two-level select, left mutant
15 alive: bit 398 of the far band's select input (bit 14 of tap 28's I)
stuck at 0. Every case used prompt 8 or 20, and the tracker read no tap
above 21. Case ``upper_taps``, added to the ``regs`` run, has one STS for
every prompt over the upper 16 taps of the window (15 to 30 at 32 taps, 7
to 22 at 24) and one more with the main path on the early tap of the last
prompt. The phase and frequency gains are at their least, the timing term
is on and P starts 40 ppm off. The prompt tap then turns through every
quadrant in four updates, and each early and late tap shows in ``trk_ppm``.
The ``regs`` run grows from 592 to 735 us of simulated time, within its
900 us watchdog.

On a copy of the RTL at 32 taps whose group select holds one bit of one tap
at 0, the run with the new case fails for bits 5, 12 to 15, 21 and 28 to
31 of every tap from 15 to 30, and for bits 11 to 15 and 27 to 31 of tap
31. Without it, no tap above 21 was read. On ``b871f9c`` sign-off's mutant
15 (bit 23 of the far band's select) is caught by ``regs``.

Unit benches
------------

.. list-table::
   :header-rows: 1

   * - Bench
     - 24 taps
     - 32 taps
   * - correlator, three spacings
     - pass
     - pass
   * - snapshot and phase memories
     - pass
     - pass
   * - tracker against the model
     - 1,453 updates, 6 losses, 0 mismatches
     - 1,392 updates, 6 losses, 0 mismatches
   * - combiner against the model
     - 312 words, 0 mismatches
     - 416 words, 0 mismatches
   * - register block, ID included
     - pass
     - pass
   * - smoke of the top
     - pass (havel_trk)
     - pass (havel_trk32)

The CORDIC, front-end, lane and sequencer benches do not depend on TAPS and
ran once. The 32-tap vectors are byte-identical to those of the benches
before this change. The benches and the mutant proofs find a unit's
submodules in ``rtl/`` by name, and the band selects of ``6c9790c`` needed
no change to their file lists.

Seen to fail
------------

- Bench at 32 taps with a register block whose ID gives 24 taps: ``ERROR
  cycle 87: ID reads 48545218, expected 48545220 for 32 taps``, BENCH FAIL.
- ``generate_cases.py --check`` with one 32-tap file changed and the set's
  note removed: FAIL for both, exit 1.
- Register block bench at 24 taps with an ID eight below its tap count:
  ``register 00 read 48545210, expected 48545218`` at every ID read.
- Memory unit bench on copies with the snapshot launch gate always open and
  with macro 4 read on every read: fails at both counts.
- ``tests/mutants/run.sh`` with a miter that does not build: ``mutant_107:
  FAIL, the miter was not built``. The step had been skipped without a word
  before.

Failed and unchecked
--------------------

- The first sign-off run on ``7672ce9`` caught 0 of 30 mutants, because
  the top's module name came from a macro and the mutant runs compiled the
  unmutated top beside the mutated copy. ``b632f53`` writes the name out for
  each product, and the runs above are after it.
- Bits 0 and 16 of a tap, and the low bits of the last tap, are not all
  seen through the tracker's select by the top-level bench.
- The power-only survivors are caught only by the memory unit bench, which
  sign-off does not count.
- Gate-level runs of the bench were not part of these checks, and 28 taps
  was not run.
