r39: the last two select bits, tap 26 at 32 taps
=================================================

Cause
-----

In r34 the held-bit run of ``regs`` caught 1022 of the 1024 select bits at
32 taps. Bits 0 and 17 of tap 26 (bit 0 of I and bit 1 of Q) were missed,
and the model gave the same answer: with the noise of ``tap_select``, tap
26 was the prompt for 9 snapshots, in which bit 0 turned its phase by less
than P shows and bit 17 changed no update. Both bits can change an output
for other tap values, so the misses came from the case, not the design.

Fix
---

Case ``tap_select`` gets a third STS of 8 snapshots (one segment) with the
prompt at TAPS - 6, which is tap 26 at 32 taps and tap 18 at 24. Its lanes
carry noise drawn after that of the two sweeps (``noise_kept`` in the
generator), so STSs 0 and 1 keep their lanes and expected files line for
line, and every bit they caught stays caught. The model (``select_faults``,
full mode, tap 26) reaches bits 0 and 17 in the new STS only.

The first run of ``regs`` with the new STS failed on the RTL with no fault:

::

    ERROR cycle 147733: chip 0 at stream word -10793, outside the model's results around 54743

CHIP0 holds the lane word index modulo 2^16, and the run passes that
count during the third STS. The bench now unwraps every CHIP0 read after
the run's first around the word it predicts from the first. A reading
that is off by less than 32,768 words gives the same verdict as before,
and no run read a larger difference before this one.

``tests/select/run.sh`` takes ``FAULTS="26:0 26:17"`` to run only the
listed bits. A tap of 32 at 32 taps, bit 32, a bare tap and a letter are
each refused before the build.

What was run
------------

- ``model/select_faults.py`` on ``tap_select`` at 32 taps, for tap 26.
- ``FAULTS="26:0 26:17"`` with the 32-tap design, then ``make
  DESIGN=havel_trk32 select-faults`` for every bit.
- Sign-off's lock, design and bench checks for both products, ``make
  bench`` and ``make DESIGN=havel_trk32 bench`` (with mutants), and ``make
  bench-taps28``.

Results
-------

::

    regs        pass    2996 ms
    2 of 2 select bits listed in FAULTS caught by run regs at 32 taps

    ERROR cycle 147733: tap select STS 2: update 0 gives trk_ppm fffe lock 0, model ffff lock 0
    ERROR cycle 147733: tap select STS 2: update 1 gives trk_ppm fffe lock 0, model ffff lock 0

    regs        pass    3500 ms
    1024 of 1024 select bits caught by run regs at 32 taps

The whole run took 16 min 4 s on 4 cores. The first failing STS of each
held bit is ``registers`` for 64, ``upper_taps`` for 441, ``tap_select``
STS 0 for 511, STS 1 for 6 and STS 2 for 2, which are bits 0 and 17 of tap
26.

.. list-table:: Select bits held at 0 at 32 taps, run ``regs``
   :header-rows: 1

   * - Bits
     - r34
     - r39
   * - tap 26, bits 0 and 17
     - missed
     - caught in STS 2
   * - all select bits
     - 1022 of 1024
     - 1024 of 1024

::

    PASS  bench        18 of 18 items passed, 55 s          (havel_trk)
    PASS  bench        18 of 18 items passed, 53 s          (havel_trk32)

.. list-table:: Top-level bench, twelve runs, on the frozen RTL
   :header-rows: 1

   * - Count
     - Runs
     - Mutants, all / control
     - ``make bench``
   * - 24 taps
     - 12 of 12 BENCH PASS
     - 27 of 30 (1 more proved) / 18 of 20
     - 6 min 9 s (6 min 2 s in r34)
   * - 28 taps (``make bench-taps28``)
     - 12 of 12 BENCH PASS, lint clean
     - not run
     - 1 min 27 s
   * - 32 taps
     - 12 of 12 BENCH PASS
     - 28 of 30 (2 more proved) / 17 of 20
     - 5 min 42 s (5 min 54 s in r34)

The survivors are those of r34 at both counts. The CIR latency stays 3119,
3631 and 4143 cycles at 24, 28 and 32 taps.

STS 2 costs ``regs`` about 12 us of simulated time at 32 taps (1,173 us
before, 1,185 us after, from the simulator's rate and wall time), which
leaves 115 us to the 1.3 ms watchdog. At 24 taps the run takes 1,087 us.
Its wall time, 2.4 s at 24 taps and 2.5 to 3.5 s at 32 with the machine's
load, does not change measurably.

Failed or unchecked
-------------------

- No held-bit run was made at 24 taps, and the model was run in full mode
  at 32 taps for tap 26 alone. STSs 0 and 1 are unchanged, so the model's
  answers of r34 for them still hold.
- A first version of the STS drew the noise of the whole case again. The
  model, in full mode with ``registers`` and ``upper_taps``, then reached
  1023 of 1024 bits at 32 taps (tap 31, bit 16 lost) and 765 of 768 at 24
  (tap 14 bit 0 and tap 23 bits 1 and 17), which is why the sweeps keep
  their noise.
- Coverage was not measured again.
