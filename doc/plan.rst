Havel-TRK specification
=======================

Havel-TRK tracks the sampling clock and the carrier phase of an 802.15.4z UWB
ranging receiver during the scrambled timestamp sequence (STS). It takes the I
and Q lanes of the on-die ADC, resamples and derotates them, correlates them
against the pulse polarities that the ranging MAC supplies, and returns one
combined channel impulse response (CIR) to the MAC. It is one flat block in
IHP SG13G2 with a core clock of 124.8 MHz (8.0128 ns), built from one RTL as
two products: ``havel_trk`` with 24 taps and the derivative ``havel_trk32``
with 32 (see `Derivative with 32 taps`_).

The ports and registers are in the interface description. This document
gives the function in enough detail for a bit-exact model, then the timeline,
clocks, resets and modes, the latency budgets, and the floorplan and clocking.

Normal operation
----------------

1. After every reset the host programs the configuration registers, sets the
   Q word offset by the bring-up procedure of the integration notes, and arms
   the tracker (``CTRL.ARM``). The tracker stays armed until it is disarmed by
   the host or a lane reset is seen.
2. The MAC raises ``sts_start`` for one cycle and then streams the pulse
   polarities on ``sts_data``.
3. The block resamples, derotates and correlates the STS. At the end of every
   512-chip sub-block the tap window becomes a snapshot. The tracker updates
   its loop from each snapshot and reports every update on ``trk_``.
4. After the last sub-block the combiner derotates every snapshot by its own
   residual phase, sums them to one CIR, and sends it on ``cir_``.
5. The MAC may raise ``sts_start`` again once ``cir_last`` has been sent.

Parameters
----------

``TAPS`` is the top parameter (24, 28 or 32). It sets the number of
correlator taps and of snapshot macros (``TAPS/4``). Two products are built,
at 24 and 32 taps; 28 taps is run through lint and the bench at RTL only. The first synthesis gave
42,172 cells without buffers at 32 taps, 41,024 at 28 and 39,731 at 24, so 24
taps come nearest to the first estimate of 32,000 cells and are built (run
r01). The planned size of the block as built is therefore about 40,000
synthesized cells at 24 taps. It stays about 24% over the first estimate,
because the multipliers of the resampler, rotator and combiner and the lane
FIFO read ports were underestimated. The specification's ``cells`` setting
of 64,000 is a ceiling, not a plan, and its size check allows 1.5 times that
figure. With 24 taps there are six snapshot macros, and the CIR holds 24
taps.

The top module's name and the TAPS default come from the defines
``HAVEL_TRK_TOP`` and ``HAVEL_TRK_TAPS``, which each product's design
description sets: ``design.json`` gives ``havel_trk`` at 24 taps and
``design_havel_trk32.json`` gives ``havel_trk32`` at 32 taps, with eight
snapshot macros and a CIR of 32 taps.

Number formats
--------------

All samples are two's complement. "Unit" is the value of one LSB.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Unit
   * - ADC sample (``lane_*_data``)
     - 6 bits signed
     - 1 ADC LSB
   * - Resampler output
     - 8 bits signed
     - 1/2 ADC LSB
   * - Rotator output
     - 9 bits signed
     - 1/2 ADC LSB
   * - Tap accumulator, snapshot tap
     - 16 + 16 bits signed (I, Q)
     - rotator unit
   * - Offset state ``P``
     - 24 bits signed
     - 2^-30 input samples per chip
   * - ``trk_ppm``
     - 16 bits signed, ``P[23:8]``
     - 2^-22 (0.238 ppm)
   * - Fractional position ``mu``
     - 28 bits unsigned
     - 2^-28 sample
   * - Carrier phase ``theta``
     - 32 bits unsigned
     - 2^-32 turn
   * - Phase error, phase estimate
     - 16 bits signed
     - 2^-16 turn
   * - CIR tap
     - 32 + 32 bits signed (I, Q)
     - see combiner

Shifts written ``>>>`` are arithmetic (towards minus infinity). All sums wrap
at the stated width unless saturation is stated.

Sample stream
-------------

Each lane writes one 24-bit word per rising edge of its clock. Bits
``[6k+5:6k]`` of a word hold sample ``k`` (k = 0 to 3), and sample 0 is the
earliest. Lane words are counted from word 0, the word at the pins at the third
rising lane edge after ``rst_lane_*_n`` rises (the lane's reset synchronizer
releases at the second), and every later edge gives the next word, including
words that are later flushed. The I sample index is ``n = 4w + k`` for I word ``w``.

Both FIFOs are always read in lockstep, so every I word has a Q word read
in the same position. The read controller pairs each I word with the Q word
read ``o`` positions later, where ``o`` is the Q word offset register (-1, 0
or +1). It does so by delaying I words by one word and Q words by ``1 - o``
words behind the FIFO read, so the offset never moves a read pointer. The
two lanes' own word indices are unrelated, and the bring-up procedure of the
integration notes finds the offset that pairs samples taken at the same
instant.

STS timeline
------------

``sts_start`` is accepted at the rising edge of core cycle ``t0`` when it is
high and the tracker is armed and idle. STS cycle ``c`` is core cycle
``t0 + 32 + c``. The resampler produces chips ``4c`` to ``4c + 3`` in STS
cycle ``c``. Chip 0 is the I sample at the window base in STS cycle 0, and the
``CHIP0`` register reports the index of its I word.

An STS has ``NSEG`` segments (1 to 4) of ``NSB`` sub-blocks (1 to 64) each.
Segments are separated by ``GAP`` sub-blocks (0 to 15) in which nothing is
correlated. A sub-block is 512 chips, that is 128 STS cycles. Segment ``g``
starts at STS cycle ``128 g (NSB + GAP)``. Snapshot ``s`` is the sub-block
``b`` of segment ``g`` with ``s = g NSB + b``, and ``c_s`` is the STS cycle
of its last chip. ``S = NSEG NSB`` snapshots are taken (at most 256).

The loop update from snapshot ``s`` takes effect in STS cycle
``u_s = c_s + 36``. The STS ends after STS cycle ``u_last`` of the last
snapshot, so the resampler and rotator run for ``u_last + 1`` STS cycles.

Resampler
---------

The window holds 16 samples of each lane: the previous, current, next and
next-but-one FIFO words. ``ofs`` (0 to 3) points at the base sample in the
current word, so ``x(m)`` with ``m = ofs + k`` is addressable for ``m`` from
-4 to 11. In STS cycle ``c`` the four outputs are, for ``k`` = 0 to 3 and each
of I and Q separately, with ``M = mu[27:20]``::

    a2 = x(m+2) - x(m+1) - x(m) + x(m-1)
    a1 = -x(m+2) + 3 x(m+1) - x(m) - x(m-1)
    t  = (a2 * M) >>> 8
    w  = ((t + a1) * M) >>> 8
    y  = sat8(w + 2 x(m))

This is the piecewise-parabolic Farrow interpolator with alpha = 1/2 at
fraction ``M/256``, scaled by two. ``sat8`` clips to -128 .. 127, but with
6-bit inputs the output stays within -97 .. 97, so the clip never acts and is
not built.

Rate accumulator, evaluated every cycle with ``R = P`` during an STS and
``R = 0`` otherwise (``R`` sign-extended to 30 bits)::

    sum = mu + R
    if sum >= 2^28:  adv = 5, mu' = sum - 2^28
    elif sum < 0:    adv = 3, mu' = sum + 2^28
    else:            adv = 4, mu' = sum
    ofs' = (ofs + adv) mod 4,  words read = (ofs + adv) div 4

``mu`` and ``ofs`` are cleared in STS cycle 0, before use, and again in the
cycle after the STS ends. Outside an STS the window therefore advances
exactly one word a cycle, and chip 0 always lies at sample 0 of an I word.

Rotator
-------

The table ``T[i] = floor(127 sin(pi i / 512) + 0.5)`` for ``i`` = 0 to 256
gives a sine and cosine of 1024 points a turn by symmetry::

    sin(p) = T[p]        for p in 0..256,   T[512 - p] for p in 257..511,
           = -sin(p - 512) for p in 512..1023
    cos(p) = sin((p + 256) mod 1024)

With ``D = 4 Nc P`` (wrapping at 32 bits), chip ``4c + k`` has phase
``phi = theta_c + k D`` and index ``p = phi[31:22]``. For an input
``(x, y)``::

    I = (x cos(p) + y sin(p)) >>> 7
    Q = (y cos(p) - x sin(p)) >>> 7

``theta_0 = 0``. Then ``theta_{c+1} = theta_c + 4 D_c``, plus
``dtheta_s << 16`` when ``c + 1 = u_s``. ``Nc`` is the CHANNEL register.

Correlator
----------

Chips are counted from the start of each segment, ``n`` = 0 to ``512 NSB - 1``.
With pulse spacing ``L = 2^SPACING`` (4 to 64), chip ``n`` carries pulse
``n / L`` of the segment when ``n mod L = 0``. Pulses are numbered through the
whole STS, ``pulse = g (512 NSB / L) + n / L``, and pulse ``p`` takes bit
``p mod 8`` of polarity byte ``p div 8``. The weight is ``w[n] = +1`` for a 1,
``-1`` for a 0, ``0`` between pulses, for ``n < 0``, and for every pulse of a
byte that was missing when its first pulse was due. Tap ``k`` of sub-block
``b`` is::

    A_k = sum over n in [512 b, 512 b + 511] of r[n] w[n - k]

for I and Q separately, in 16 bits. It cannot overflow, since at most 128
pulses of at most 254 fall into one sub-block.

Snapshot memory
---------------

Macro ``m`` holds taps ``4m`` to ``4m + 3``. Snapshot ``s`` is written at word
``2s`` (taps ``4m``, ``4m + 1``) and word ``2s + 1`` (taps ``4m + 2``,
``4m + 3``). A word holds, from bit 0, I and Q of the lower tap, then I and Q
of the upper tap, 16 bits each.

Tracker
-------

From each snapshot the tracker reads the early, prompt and late taps
``E = A_{K-1}``, ``Pr = A_K``, ``L = A_{K+1}``, with ``K`` from the PROMPT
register.

Magnitude: ``mag(z) = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)``, 17 bits unsigned.

Timing error: ``tau = mag(L) - mag(E)``.

Phase error ``phi_s`` by CORDIC in vectoring mode, on 19-bit signed ``x``,
``y``, with the 16-bit angle ``z`` wrapping::

    x, y, z = I(Pr), Q(Pr), 0
    if x < 0:  x, y, z = -x, -y, 32768
    for i in 0 .. 13:
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
        else:       x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
    phi_s = z, read as signed

``ATAN[i] = floor(65536 atan(2^-i) / (2 pi) + 0.5)``.

Loop update, with the three shifts of the LOOP_GAIN register::

    dtheta_s = phi_s >>> KTHETA
    P'       = P + ((phi_s * 32) >>> KFREQ) + sign(tau) * 2^KTIME

``P'`` saturates at the 24-bit range. KTIME = 15 turns the timing term off. ``P`` is loaded from PPM_INIT when an
STS is accepted, so ``P_c = PPM_INIT`` until ``u_0``, and ``P_c = P'`` of
snapshot ``s`` from ``u_s`` to ``u_{s+1} - 1``. ``phi_s`` is written to word
``s`` of the phase memory. It is the residual phase of the prompt tap after
the rotator, which is what the combiner removes.

Lock: a counter that stops at 15 counts the updates in a row with
``|phi_s| < 4096`` and ``mag(Pr) >= LOCK_MIN``, and any other update clears
it. ``trk_lock`` is high while the counter is 4 or more. It is cleared at an
accepted ``sts_start`` and when a lane reset is seen, and holds its value
after the STS.

From release 1.2 the sticky STATUS bit LOCK_LOST records that an update ended
a lock. ``update`` is the cycle ``t(u_s) - 1`` of an update, ``lock_hit`` is
its lock test, and ``lock_count`` is the counter before it. ``lane_event`` is
the cycle that ends with the edge at which a lane reset clears ``trk_lock``,
and ``sts_accept`` the cycle after ``t0``, which ends with the edge at which
an accepted ``sts_start`` clears it. LOCK_LOST is set at the edge that starts
``t(u_s)``, the edge at which ``trk_lock`` falls, when::

    update and not lock_hit and lock_count >= 4 and not lane_event and not sts_accept

A lane event or an accepted ``sts_start`` in the update cycle clears the lock
itself, so nothing is set. A clear of ``trk_lock`` by an accepted
``sts_start``, a lane reset or a core reset never sets the bit. CLEAR clears
it with the rule of the other sticky bits, so a set in the cycle of CLEAR
wins. A core reset clears it. A loss of lock marks the CIR bad only with
BAD_UNLOCKED set (see `CIR quality`_).

Each update raises ``trk_valid`` for one cycle, in the core cycle of STS cycle
``u_s``, with ``trk_ppm = P'[23:8]``. ``trk_ppm`` changes only at updates, so
it does not follow the load from PPM_INIT at the start of an STS.

Combiner
--------

The combiner starts after the last phase estimate is written. For each tap
pair ``q`` = 0 to ``TAPS/2 - 1`` (taps ``2q`` and ``2q + 1``) it reads, for
``s`` = 0 to ``S - 1``, word ``2s + (q mod 2)`` of macro ``q div 2`` and word
``s`` of the phase memory. Each tap ``(x, y)`` is derotated with the rotator's
table at ``p = phi_s[15:6]``::

    accI += x cos(p) + y sin(p)
    accQ += y cos(p) - x sin(p)

in 34-bit accumulators. The top two bits are never used, since 256 sums of
at most 8,323,072 stay below 2^31, but they are kept for the stated width. Tap ``t`` leaves as one word, ``cir_data[31:0] =
accI[33:2]`` and ``cir_data[63:32] = accQ[33:2]``, in order of ``t``, with
``cir_last`` on tap ``TAPS - 1``.

Polarity stream
---------------

``sts_ready`` is high only between an accepted ``sts_start`` and the STS's
last polarity byte, while the buffer has room and the core is out of reset.
It rises at the earliest in ``t0 + 3``. The polarity port is registered at the
pins, and the byte that holds pulse ``p`` is in time only if it is taken at or
before the edge that starts ``t(c_p) + 5``, where ``c_p`` is the STS cycle of
the pulse's chip.
The buffer holds eight bytes. A byte is due when its first pulse is taken by
the correlator's reference. A byte missing then sets the sticky underrun
error and marks the CIR bad, and its pulses weigh 0. When it arrives later it
is accepted and dropped, so later bytes keep their pulse positions. The buffer
is emptied after the last correlated cycle of every STS (in ``t(c_last) + 7``)
and at every accepted ``sts_start``. Bytes that an STS still owes after its
last correlated cycle are taken and dropped until its last byte has been
taken, so none is left with the MAC. The next accepted ``sts_start`` ends
this at the latest: a byte taken up to the edge that starts ``t0`` is the
old STS's and is dropped, and a byte taken at a later edge, which the MAC
offered from ``t0`` on, is the new STS's. While the old STS still owes
bytes, counting those taken from ``t0`` on, ``sts_ready`` stays high in
``t0`` and ``t0 + 1``, and the bytes taken then are the new STS's first; it
is low in ``t0 + 2``. An STS's byte count follows STS_CFG as it was when
the STS was accepted.

Lane FIFOs and the read controller
----------------------------------

Each lane captures its word in flops at the pins and writes it to a 16-word
FIFO at every edge. Like the ADC, it cannot be stopped. Its 16-bit write
pointer crosses into the core as a Gray code through a two-stage
synchronizer and one more register, so the core knows the lane word index
of every word it reads. The level is that synchronized write pointer less
the read pointer, as LEVEL shows it. The core reads both FIFOs in lockstep,
as many words as the resampler asks for. A level of 13 words or more is an
overflow. The core then flushes both FIFOs by moving both read pointers on
by the same count, the I level less the centre of 6 words, and sets the
sticky FIFO error. The I level is back at the centre and the pairing stays
as the bring-up found it. Each read pointer taking its own lane's
synchronized write pointer would not keep it, since either of the two
samples can be one word old.

While no STS runs the controller centres the pair: every eight cycles it
compares the I level with 6 words and reads 2 words instead of 1 when the
level is above 6, and none when it is below, in both FIFOs alike. Outside an
STS no read passes the synchronized write pointer. During an STS the level is
never corrected, and a read from an empty FIFO still advances the pointers,
returns zeros and sets the sticky FIFO error, so lane word timing is kept.

A centring step in the cycle before STS cycle 0 would leave a gap after chip
0, so in STS cycle 0 the resampler takes the head word of the stream as its
current word and pops one word more. This is exact because ``mu`` is 0 in that
cycle. CHIP0 is the I word index of that head word.

CAPTURE latches the I word at the head of the stream and the Q word paired
with it. If either is missing both read as zero and the FIFO error is set.

A lane reset, seen in the core through a two-stage synchronizer, flushes both
FIFOs (the read pointers take the synchronized write pointers, and hold them
for two cycles after both lanes are seen out of reset), sets that
lane's sticky error, clears ``trk_lock``, disarms the tracker and marks a CIR
in progress bad. An STS in progress still runs to ``cir_last``. ``trk_lock``
is low from the fourth core edge after the lane reset pin falls. An overflow
flushes both FIFOs, sets the FIFO error and marks a CIR in progress bad, but
does not disarm. The jump of the synchronized pointers after a core reset is
not an overflow, since the read pointers take them while the flush holds.

FIFO depth, centre and overflow level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes run at the core's frequency, so they write one word a core cycle.
Outside an STS the controller also reads one word a cycle, and the level
moves only at a centring step. It settles at 6 words, or at 7 when a stale
pointer sample (below) read 6 in the centring slot. ARM needs 4 words, and
the 32 cycles from an accepted ``sts_start`` to STS cycle 0 hold four
centring steps, so the level has reached the centre when the STS starts.

During an STS the resampler takes ``4 (1 + P 2^-30)`` samples a cycle and
the level drifts with the tracked offset. The FIFO is sized for 50 ppm either way over
the longest STS. Four segments of 64 sub-blocks with gaps of 15 keep the
resampler running for 301 sub-blocks and 36 cycles, 38,564 cycles in all,
and 50 ppm drifts 7.7 samples (1.93 words) over them. At 50 ppm the
accumulator wraps every 5,000 cycles, and the words read change as follows:

- STS cycle 0 reads two words for ``P >= 0``. For ``P < 0`` it reads one,
  since the first backward slip falls in that cycle.
- At +50 ppm the accumulator slips forward 7 times. Every fourth forward
  slip reads two words, so one word more is read over the STS.
- At -50 ppm it slips back 8 times, counting the one in STS cycle 0. The
  fifth slip reads no word and the ninth would be the next, so one word less
  is read.

The core sees the write pointer late. The synchronizer samples it at one
core edge, the level uses it after the second edge that follows, and the
read completes at the third, so up to three words are written that the
level does not show. A Gray sample taken while a bit changes can resolve to
the old count, which hides a fourth word and makes that reading one low. A
reading is never high.

.. list-table:: I level as the core reads it, in words
   :header-rows: 1

   * - Item
     - Low side, +50 ppm
     - High side, -50 ppm
   * - level at STS cycle 0
     - 6
     - 7
   * - stale pointer sample
     - -1
     - 0
   * - STS cycle 0
     - -1
     - 0
   * - slips over the longest STS
     - -1
     - +1
   * - worst reading
     - 4 before the two-word read, 3 after it
     - 8
   * - least or most allowed
     - 2 for a two-word read, 1 for a one-word read
     - 12
   * - margin
     - 2
     - 4

The centre of 6 words gives the low side, where a two-word read needs the
most, a margin of two words, which holds up to 15 forward slips (about
97 ppm over the longest STS). The high side keeps four words to the
overflow level. That level follows from the depth: a reading of 12 plus
four hidden words fills the 16 words, while at 13 the fourth hidden word
could overwrite the head word in the cycle that reads it. Sixteen words is
the power of two above the 12 that the worst high reading and the hidden
words need together.

Arming
------

ARM is refused, and sets the sticky ARM_REFUSED bit, unless both lanes are out
of reset as seen in the core and both FIFOs hold at least 4 words. An STS may
be started only while armed and idle (no STS running and no CIR being sent).
The block is idle again from the cycle after the edge that takes ``cir_last``,
so an ``sts_start`` sampled at that edge is accepted.
Any other ``sts_start`` is counted in IGNORED and does nothing else.

CIR quality
-----------

The sequencer holds CIR_BAD (STATUS bit 7), which marks a CIR that must not
be used. ``stream_error`` is high in a cycle in which a lane is seen in
reset, and in a cycle that sets UNDERRUN or FIFO_ERR. A lane reset is seen
here one edge before LANE_I_ERR or LANE_Q_ERR reads 1. At the edge that ends
the cycle of an accepted ``sts_start``, CIR_BAD takes ``stream_error``. In
every other cycle with ``sts_busy`` or ``cir_busy`` high, CIR_BAD is set at
the end of the cycle when::

    stream_error or (BAD_UNLOCKED and (lock_lost_set or (comb_start and not trk_lock)))

``lock_lost_set`` is the LOCK_LOST set term of `Tracker`_, so CIR_BAD then
reads 1 from the edge at which ``trk_lock`` falls, together with LOCK_LOST.
``comb_start`` is high in the first cycle of combining, one cycle after
``sts_run`` falls. Its term marks a CIR combined by a loop that never
locked, or locked for fewer updates than LOCK_LOST needs. Outside these
cycles CIR_BAD holds, so a set lasts until the next accepted ``sts_start``.
CLEAR does not touch it, and a core reset clears it.

BAD_UNLOCKED is STS_CFG bit 15 (from release 1.4), reset 0. It is read in
the cycle that uses it, and a write takes effect at its access edge. At 0
the rule reduces to ``stream_error``, which is the behaviour of release 1.3.
LOCK_LOST does not depend on the bit.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Setup uncertainty
     - Source
     - Pins
   * - ``clk_core``
     - 8.0128 ns
     - 40 ns
     - 0.24 ns
     - synthesizer divided by 4
     - north
   * - ``clk_lane_i``, ``clk_lane_q``
     - 8.0128 ns
     - 40 ns
     - 0.24 ns
     - forwarded by each sub-ADC, asynchronous
     - east
   * - ``clk_host``
     - 31.25 ns
     - 40 ns
     - 0.9 ns
     - host MCU, asynchronous
     - south

Hold uncertainty is 0.05 ns on every clock in both modes. In ``shift`` the
tester drives each clock at its pin.

Every domain has its own reset pin, asserted asynchronously and released
through a two-stage synchronizer of that domain, as described in
*Reset Synchronizers: Async Assert, Sync Deassert*. A domain's flops are
cleared only by its own reset. Another domain's reset enters only as a
synchronized level that acts at an edge (*Reset Across Clock Domains, the
Reset Tree and Scan*, "Reset crossing between domains").

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - Effect
   * - core
     - every core register, the FIFO read side and all status clear; ports
       ``sts_ready``, ``cir_valid``, ``trk_valid`` and ``host_ack`` stay low
       until it has left reset
   * - lane I or Q
     - the lane stops writing; the core flushes both FIFOs, sets the lane's
       sticky error, clears ``trk_lock``, disarms, and marks a CIR in progress
       bad
   * - host
     - host-side handshake flops clear; a register access already passed to
       the core finishes there, and no new one starts; core registers keep
       their values

Modes are ``func`` and ``shift``. In ``shift`` the clocks run at the shift
period with ``scan_en = 1`` and ``test_mode = 1``. ``test_mode``
drives every clear straight from its domain's reset pin, bypassing the
synchronizers and the cross-domain clears. Eight scan chains, each within one
clock domain: five in the core, one per lane and one in the host domain.

Units and their timing
----------------------

``t(c)`` is the core cycle of STS cycle ``c``, that is ``t0 + 32 + c``. Every
unit works in the core domain except the capture half of the lane receivers.
Latencies are fixed in the package (``havel_trk_pkg``), and nothing in the
pipeline stalls during an STS.

.. list-table::
   :header-rows: 1

   * - Unit (instance)
     - Timing at its boundary
   * - Lane receiver (``u_lane_i``, ``u_lane_q``)
     - capture flop at the pins, write at the next lane edge; ``wr_ptr`` is
       the 16-bit write pointer after Gray crossing; ``rd_data_a`` and
       ``rd_data_b`` are the words at ``rd_addr_a`` and ``rd_addr_b``, read
       without a clock; ``lane_in_reset`` is the lane's synchronized reset
       after two core stages
   * - Read controller (``u_lane_read``)
     - ``feed_i0``, ``feed_i1`` (and Q) are the next two words of each
       lane's stream after the offset delay, ``feed_index`` the I word index
       of ``feed_i0``; ``pop`` (0 to 2) in a cycle consumes them at its end
   * - Resampler (``u_resampler``)
     - rate accumulator and ``ofs`` in ``t(c)``, with ``rate`` as it is in
       ``t(c)``; outputs of STS cycle ``c`` in ``t(c) + 3``; ``chip0_word``
       latched in ``t(0)``
   * - Rotator (``u_rotator``)
     - ``theta`` accumulator at the resampler's timing: ``theta_c`` is in the
       register in ``t(c)``, ``ppm`` as it is in ``t(c)`` gives ``D_c``, and
       ``dtheta_en`` in ``t(c)`` adds ``dtheta << 16`` into ``theta_{c+1}``;
       ``theta`` is held at 0 while ``sts_run`` is low; outputs of STS cycle
       ``c`` in ``t(c) + 6``
   * - Sequencer (``u_sequencer``)
     - ``sts_accept`` one cycle after ``t0``; ``sts_run`` high from ``t(0)``
       to ``t(u_last)``; ``corr_*`` describe STS cycle ``c`` in ``t(c) + 6``;
       ``comb_start`` one cycle after ``sts_run`` falls
   * - Correlator (``u_correlator``)
     - accumulates chips of STS cycle ``c`` taken in ``t(c) + 6``;
       ``snap_valid`` and the hold register in ``t(c_s) + 8``; writes the two
       snapshot words in the next two cycles
   * - Tracker (``u_tracker``)
     - ``loop_dtheta_en`` in ``t(u_s) - 1``; ``loop_ppm`` takes ``P'`` at the
       edge that starts ``t(u_s)``; ``trk_valid`` in ``t(u_s)``; ``phase_s``
       written before ``t(u_s)``
   * - Snapshot and phase memories
     - a request in cycle ``t`` is taken by falling-edge flops, the macro is
       clocked at the end of ``t``, and read data are in capture flops in
       ``t + 2``
   * - Combiner (``u_combiner``)
     - starts on ``comb_start``; one macro read a cycle; stops while
       ``cir_valid`` is high and ``cir_ready`` low with its output buffer full
   * - Registers (``u_regs``)
     - host side in ``clk_host``; a request crosses as a level through two
       stages, is carried out at one core edge, and the acknowledge returns
       through two host stages

Latency budgets
---------------

Both budgets count core cycles from the FIFO read of the chip in question,
which is two cycles before its STS cycle, since the window holds the next two
words ahead of the base. The FIFO's own residence is outside them.

.. list-table:: Loop update, from the FIFO read of a sub-block's last chip
   :header-rows: 1

   * - Step
     - Cycles
   * - window ahead of the base
     - 2
   * - resampler
     - 3
   * - rotator
     - 3
   * - correlator, last sum into the hold register
     - 2
   * - magnitudes, CORDIC, loop filter, phase write
     - 27
   * - distribution to resampler and rotator, first use with ``trk_valid``
     - 1
   * - total, against 48
     - 38

.. list-table:: CIR, from the FIFO read of the STS's last chip, ``cir_ready`` high
   :header-rows: 1

   * - Step
     - Cycles
   * - last update and phase write (``u_last``)
     - 38
   * - combiner start after the STS ends
     - 2
   * - 12 tap pairs x 256 reads at TAPS = 24
     - 3,072
   * - memory read, derotation, accumulation, output register
     - about 7
   * - total, against 4,200
     - about 3,119

At the largest tap count (32) the reads take 4,096 cycles and the total is
about 4,143, still within 4,200.

Throughput is four chips a cycle out of the resampler. Its input rate and
the drift of the FIFO level that follows from it are budgeted in
`FIFO depth, centre and overflow level`_.

Timing budgets
--------------

Timing is closed at the slow corner (1.08 V, 125 C), and hold also at the
fast corner, with 5% derates early and late on cells and nets. Periods and
uncertainties are those of the clock table. Every input is driven by an
``sg13g2_buf_4`` and every output drives 10 fF.

Lane capture
~~~~~~~~~~~~

The ADC's data are valid 1.5 ns either side of each rising edge at the
pins. The constraints therefore put them at -max 6.5128 ns (the period less
1.5 ns) and -min 1.5 ns against the lane clock at its pin, not at the
capture flops. With a clock insertion ``L`` from the pin to a capture flop
and a data delay ``d``:

- setup needs ``1.05 d - 0.95 L`` under 1.26 ns (1.5 ns less 0.24 ns of
  uncertainty) less the flop's setup time,
- hold needs ``1.05 L - 0.95 d`` under 1.45 ns (1.5 ns less 0.05 ns) less
  the flop's hold time.

The capture flops sit at the pins, so ``d`` is about 0.15 ns. The kit's
scan flops need up to 0.15 ns of hold at the slow corner, and hold there
limits ``L`` at the latest flop to about 1.4 ns, well inside the
specification's 2.7 ns. Setup needs up to 0.78 ns, and holds for any ``L``
while ``d`` stays under 0.45 ns. Each lane tree is planned for about 1.2 ns
of insertion at its latest flop, with the spread under the specification's
0.5 ns. A longer tree would need matched data delay.

SRAM paths
~~~~~~~~~~

- Read. Clock to output of the 512x64 is 6.42 to 6.56 ns at the slow corner
  with a sharp clock, 6.89 ns with the derate. The period less 0.24 ns of
  uncertainty and about 0.15 ns of flop setup leaves about 0.7 ns for wire
  and for the skew between the macro's clock pin and the capture flop. Read
  data are therefore captured in flops at the macro's pins, and the macro's
  clock pin is balanced with those flops. The 256x16 takes at most 5.3 ns.
- Inputs. Hold on address and data reaches 1.38 ns at the slow corner, while
  their setup is negative. The enables need up to 0.97 ns of setup. The
  wrappers launch all of them from falling-edge flops, which gives half a
  cycle of hold and leaves about 2.4 ns of the half cycle for the launch
  flop and the wire.

Ports
~~~~~

MAC, host and scan ports are registered at the pins. Port delays count from
the mean clock arrival at the registers of the port's clock, so the tree's
insertion does not reduce them. The time inside the block is the period
less the port delay and the setup uncertainty, before the register's own
setup or clock to output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``: delay, inside (ns)
     - ``shift``: delay, inside (ns)
   * - ``sts_start``, ``sts_valid``, ``sts_data``, ``cir_ready``
     - ``clk_core``
     - in 4.0, 3.77
     - in 10.0, 29.76
   * - ``sts_ready``, ``cir_valid``, ``cir_data``, ``cir_last``, ``trk_*``
     - ``clk_core``
     - out 3.6, 4.17
     - out 10.0, 29.76
   * - ``host_req``, ``host_we``, ``host_addr``, ``host_wdata``,
       ``host_ack``, ``host_rdata``
     - ``clk_host``
     - in and out 17.0, 13.35
     - in and out 10.0, 29.1
   * - ``scan_in``, ``scan_out`` of chains 0 to 4, 5, 6, 7
     - core, lane I, lane Q, host
     - in 4.0 (cut), out 3.6
     - in and out 10.0
   * - ``lane_i_data``, ``lane_q_data``
     - own lane clock
     - see `Lane capture`_
     - in 10.0, 29.76
   * - ``rst_core_n``, ``rst_lane_i_n``, ``rst_lane_q_n``, ``rst_host_n``
     - own domain in ``shift``
     - 8.0128 to the synchronizer, no hold
     - in 10.0
   * - ``scan_en``, ``test_mode``
     - 
     - held at 0
     - held at 1

Every minimum delay is 0 but that of the lane data. In ``func`` a scan
input reaches only the deselected scan pin of its chain's first flop, so
those paths are cut and timed in ``shift``. In ``func`` a reset pin is
asynchronous, and its path to the synchronizer is bound to one core period
on assertion only, since the synchronizer takes care of release. In
``shift`` each reset pin gives every clear of its domain, so it is timed as
data of that domain.

Crossings
~~~~~~~~~

The Gray write pointers, the lane reset levels, the FIFO words read behind
the synchronized pointer and the host handshake are bound to one period of
the mode's core clock without clock latency, and have no hold check. A word
then settles within the cycle that its pointer spends in the synchronizer,
before the level shows it.

Rate recurrence
~~~~~~~~~~~~~~~

The rate accumulator, its wrap and ``ofs`` form a one-cycle recurrence. The
window mux is driven from the registered ``ofs``, so the loop holds only the
28-bit add and the wrap decision.

Floorplan
---------

The die is a 1.2 to 1 rectangle with a square keep-out of a quarter of its
height in the north-east corner, for the synthesizer's loop filter. The
keep-out holds no cells, no signal wires and no grid. Starting utilization is
the synthesized standard-cell area plus the macro area, over the core area
less the part of the keep-out inside it. It is measured at the floorplan
before scan, tree and repair, and the specification sets it to 53%. The core
margins are 20.16 um (42 sites) in x and 22.68 um (6 rows) in y, so the core
lies on the site and row grid from the die origin.

With a die height ``H`` the free core area is
``(1.2 H - 40.32) (H - 45.36) - (H/4 - 20.16) (H/4 - 22.68)`` in um2. The
outline takes the ``H`` at which this equals the cell and macro area over
0.53, then rounds the core to whole rows and sites. It was computed from the
synthesis at 24 taps (run r03) and is frozen with the RTL
(``flow/outline_havel_trk.tcl``, written by ``flow/make_outline.tcl``).

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - standard cells at synthesis
     - 611,600.7 um2
   * - six 512x64 (784.48 x 191.34 um) and one 256x16 (236.8 x 118.78 um)
     - 900,614.4 + 28,127.1 = 928,741.5 um2
   * - free core area needed, 1,540,342.2 um2 / 0.53
     - 2,906,306 um2
   * - die height that gives it
     - 1635.43 um
   * - core height, 420.65 rows rounded to 421 rows of 3.78 um
     - 1591.38 um, die height 1636.74 um
   * - core width, 1.2 x 1636.74 - 40.32 rounded to 4008 sites of 0.48 um
     - 1923.84 um, die width 1964.16 um
   * - keep-out side, 1636.74 / 4
     - 409.185 um
   * - free core area, 1923.84 x 1591.38 - 389.025 x 386.505
     - 2,911,200 um2
   * - starting utilization
     - 52.91%
   * - die area
     - 3,214,819 um2

Rounding up to a whole row adds 1.3 um of height and takes the utilization
just under 53%. The die area lies within the specification's goal of
3,198,000 to 3,216,000 um2.

With six snapshot macros the north row of the architecture plan is dropped,
as that plan foresaw for fewer than eight. The rest follows the data flow:

.. list-table::
   :header-rows: 1

   * - Region (from north)
     - Extent (y, um)
     - Contents
   * - upper band
     - 1012 to 1614
     - wrappers of the spine's upper pair, register block, MAC status logic
   * - spine
     - 624 to 1012
     - four snapshot macros in two side-by-side pairs, the lower pair R0
       with pins south, the upper pair MX with pins north, from x = 79 um,
       5.22 um between the pairs and 2.24 um between the macros of a pair
   * - lower band
     - 214 to 624, 410 um
     - wrappers of four macros, correlator, tracker, and the combiner by the
       MAC pins in the west
   * - south row
     - 23 to 214
     - two snapshot macros and the phase macro, MX with pins north; host and
       test pins east of them

- The east corridor, 294 um wide beside the spine, holds the lanes, FIFOs,
  resampler and rotator by the lane pins, and carries the traffic between the
  bands. The west corridor (59 um) is kept free of cells for wires.
- The first placement, with eight macros and a 60 um gap between the spine's
  pairs, overflowed global routing by 6,665 tracks, mostly in that gap and in
  the west corridor (run r02). Without the gap the east corridor widens and
  the overflow fell to 26 tracks (run r03).
- Macros stand at least 1.8 um apart. Sign-off keeps a black box's NWell
  where another macro lies within 3 um and cannot tie it, so narrower gaps
  read as PWell between wells of different nets (rule NW.b1, run r05).
- The correlator and tracker sit in the lower band, which faces four of the
  six macros, and write the upper pair through the east corridor. The read
  multiplexer also sits in the lower band, so 128 read bits of the upper pair
  cross the spine, not 64.
- Pins are placed by side: lanes east below the keep-out with lane I above
  lane Q, ``clk_core`` and ``rst_core_n`` north in the 60 um west of the
  keep-out, MAC ports west, register and test ports south.

Clocking and power
------------------

``clk_core`` enters in the north slot beside the keep-out, where the
synthesizer sits, about 30 um west of the keep-out. The root stands under
the pin. A trunk runs down the east corridor 20 um clear of the spine, with
a tap for each band, and the branches run west along the bands. The
specification allows an insertion of 2.7 ns and a skew of 0.6 ns. Here they
are bounded as follows.

- Wire. The farthest core flops, at the west end of the lower band, are
  about 3.0 mm of wire from the root along the trunk (0.15 mm east, 1.2 mm
  down to the lower band's tap, 1.65 mm west). At the slow corner an
  ``sg13g2_buf_16`` driving 300 to 500 um of clock wire (2.5 ohm and
  0.145 fF a micron, the flow's estimate for clock wires) gives about 0.45
  to 0.6 ns a millimetre, so that path takes about 1.4 to 1.8 ns with the
  derate. The builder balances the nearer branches to it, and the clock
  gates and the leaf levels have about 1 ns of the 2.7 ns.
- Derate. The 5% derates act on the part of a launch and a capture clock
  path that they do not share. A path between bands, whose clocks part at
  the trunk, loses about a tenth of that part, 0.27 ns at the full 2.7 ns.
- SRAM read. Skew between a macro's clock pin and its read-capture flops
  comes straight off the 0.7 ns of `SRAM paths`_. Each macro's clock pin is
  therefore balanced with its own capture flops, far tighter than the
  0.6 ns that the tree may spend elsewhere.
- Ports. Port delays count from the mean arrival (`Ports`_), so insertion
  does not reduce them, but a port register that is clocked off the mean
  loses the difference on its input or its output side. Sign-off holds the
  port registers within 0.5 ns of the mean, which takes at most an eighth of
  the 4.17 ns of a MAC output.

Each lane tree is local to its capture flops at the east pins, and its
budget is derived in `Lane capture`_. Run r04 records the trees as first
built.

The specification's goal for power at the workload run is 40.0 mW at the
typical corner. Release 1.0 drew 44.69 mW, about half of it in flops, and
nearly all of that in their clock pins, since most registers take a new
value every cycle or hold on a free clock. The power is cut at the clock.

- Tree. IHP's fanout limit keeps about 740 leaf clusters of 8 pins whatever
  the cells. A leaf of ``sg13g2_buf_8`` draws more internal power than the
  23 fF it drives, so the builder sizes each cell by its load from
  ``sg13g2_buf_2`` to ``sg13g2_buf_16``, within a slew aim of 0.18 ns at the
  slow corner (about 0.12 ns typical against sign-off's 0.15 ns).
- Accumulators. A tap group takes a chip only in a cycle with a weight for
  it, every ``spacing / 4`` cycles, so its gate opens on the weight and at
  the sub-block end, where the sums restart. At a spacing of 8 it opens in
  44% of cycles.
- SRAM launch flops. The address and data flops matter to a macro only in a
  cycle that enables it, so they are gated by that cycle's request. A latch
  gate on the rising clock would have to take the request before the rising
  edge, half a cycle before the flops take their inputs. The gate therefore
  stands on the inverted clock, where its latch is open in the high phase
  and takes the request in the same half cycle as the data, and it opens
  at the falling edge. The enable, MEN's own term, needs no new logic.
- Loads with an enable, such as the polarity buffer's write, take a gate in
  place of the enable.

Synchronizers and FIFO pointers stay on free clocks. The resampler and
rotator run in every cycle of an STS, which is 88% of the workload, and are
not gated. Run r11 records the saving of each change, about 3.1 mW in the
tree, 2.0 mW in the accumulators and 2.5 mW in the memories.

The grid has Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical
straps. Metal5 straps cross each macro's Metal4 supply pins. The supply pins
are the TopMetal1 straps, since TopMetal2 belongs to the chip. Sign-off feeds
each rail only where the chip's TopMetal2 straps, horizontal at a 200 um
pitch, land on them. The block's static drop must stay within 3% of the
supply, as the specification demands, and the chip's share adds to it.

Release 1.2: LOCK_LOST as an ECO
--------------------------------

This section describes release 1.2 as built at its own commit. From release
1.3 on, LOCK_LOST is part of the RTL, bench and model, and ``eco/patches`` is
gone. The ECO stage scripts left the head with release 1.5 and are found at
``3ae75ca``.

Release 1.1 is frozen. Its RTL, constraints and synthesis and layout scripts
stay as released, so ``make`` rebuilds its database exactly, and the rebuilt
final DEF is held to the checksum of the release run before anything else
happens. Release 1.2 adds STATUS bit 12 (LOCK_LOST, see `Tracker`_) as an ECO
on that routed database. The RTL, bench, model and unit bench changes are
patches in ``eco/patches``, which ``eco/apply.py`` applies to a copy under
``build/eco/src``. That copy's design description, bench and model are the
ECO's.

Patch
~~~~~

- The tracker gives ``lock_lost_set``, the set term of the rule, and the
  register block holds ``lock_lost`` beside the other sticky flops, with the
  same CLEAR term, and reads it at STATUS bit 12.
- The patched RTL is synthesized with the release's script. Two registers
  change: the new ``u_regs.lock_lost`` and ``u_regs.read_hold[12]``, whose
  read multiplexer bit gains a source. Every other register keeps its next
  state, which sign-off's equivalence check proves on the ECO layout.
- Gate and net names of the new netlist differ from the layout's, and the
  release's repair re-cut some gates under their old names (an inverter in
  front of ``u_regs._0493_`` turned its output over), so names cannot pair
  nets. The nets of each changed register's fan-in cone are paired with
  nets of the release layout's netlist by value, from registers and ports
  named alike in both (``eco/cone.py``). Random words pick the candidates.
  Where the two cones depend on at most 22 start points between them, the
  pair is simulated on every combination, which proves it. A wider pair
  must also agree on words biased to mostly ones and mostly zeros, because
  a FIFO level bit and another bit of the same subtraction agreed on 4096
  random words and differ at a level of 1 (run r15). A cone net with a
  layout twin is taken from the layout at the twin's driving pin, and only
  the gates above those nets are copied.
- After the final stage, the two changed registers' next states are proved
  equal to the patched netlist's by a SAT miter of their cones
  (``eco/prove_cones.py``), and the other 5,883 registers are compared on
  random and biased words (``eco/check_cones.py``). Sign-off's equivalence
  and RTL checks prove all of them.

Bounds from the patch
~~~~~~~~~~~~~~~~~~~~~

Sign-off counts the ECO's own targets on logic cells, since its placement
comparison leaves fill out. They are set from the patch, ahead of any run.

- Cells added, at most 31: the scan flop; its next state
  ``(lock_lost and not clear) or set`` in at most 12 gates (the set term's
  five inputs in up to 4, the CLEAR decode of eight address bits, the write
  strobe and the data bit in up to 6, and the sticky term in 2); the new
  multiplexer bit in at most 12 (the eleven sources of bit 12 in
  and-or-invert pairs, their combination and the address terms that no
  release net gives); and up to 6 repeaters for the set path across the
  spine and for decode nets that gain a load.
- Cells moved and resized: none. Every start cell is locked during
  legalization and held from repair.
- Cells removed, at most 10: the gates that served only the old bit 12 of the
  read multiplexer (its and-or-invert tree, at most 7, and up to 3 buffers
  that repair put on it).
- Nets re-routed, at most 200. About 75 nets change pins: the new cone's
  nets, the 35 start nets that gain a load, the clock leaf, reset and scan
  enable nets of the new flop, the scan link it takes over, and the nets of
  the removed gates. The router also re-routes neighbours around the
  crowded gcells it meets, which no rule bounds, so this target follows the
  first trial (167 nets, run r14) with a fifth in hand. The clock and lane
  capture reports are made again on the ECO layout and compared with 1.1's.

Place and route
~~~~~~~~~~~~~~~

The release database is filled to the last site. The ECO stage
(``eco/1_patch.tcl``) takes all fill out and writes it down, locks every
other cell, copies the cones by name, removes the gates of the old bit 12
that now drive nothing, places each new cell at the mean of the cells it
joins and legalizes only the new cells. Fill goes back under its own name
and in its own place wherever no new cell, repeater or diode stands, so only
the fill under new cells is lost.

The tracker's lock registers stand at the east end of the lower band
(y = 550 to 660 um) and the sticky flops at the east end of the upper band
(y = 1030 to 1060 um), so the set term crosses the spine's height
(624 to 1012 um) in the east corridor, about 0.5 mm from ``lock_hit`` to the
new flop. Placed at the mean of its inputs, the 4-input gate of the set term
stands in the corridor beside the spine, which halves each wire. At the
flow's 0.17 fF a micron, 250 um load a ``sg13g2_nor4_1`` with about 45 fF,
well inside its 300 fF limit at the slow corner, so the set path itself
needs no repeater.
Repair with the flow's margins runs on the new nets alone, all start cells
and nets held, and buffers only where a decode net gained a load past the
fanout limit.

The new cells' nets are routed incrementally on the routed database. The
router re-routes neighbours and clock trunk wires too, and the held-wire
alternative (every other net as special wiring in a scratch session, then
spliced) was not needed: the trial moved clock arrivals by at most 3 ps and
the lane capture margins by at most 2 ps (run r14).

Scan and timing
~~~~~~~~~~~~~~~

The new flop is a core scan flop (``sg13g2_sdfrbpq_1``) on the clock leaf
net, reset and scan enable nets of ``u_regs.fifo_err``, its clear through the
test bypass like every other. It joins its chain just ahead of the nearest
scan flop on the same clock net, ``u_regs.fifo_err``, so every other link
stays as stitched, and chain 3 grows from 985 to 986 flops. The stage writes
its own stitching report, against which the scan shift runs through every
chain of the ECO netlist. The new data paths and the two new scan links are
timed in both modes at both corners (``eco/2_timing.tcl``), and a miss stops
the build, since a repair among held cells would be an ECO of its own.

Release 1.3: spare cells
------------------------

Release 1.3 re-spins the layout of release 1.2 with spare islands in the
placement, so that the next change can be made in metal alone. The function,
outline, pins and pin order, floorplan, power grid, clocks, modes,
constraints and every target of release 1.2 stay. The RTL, bench and model
are release 1.2's with the ECO patches folded in.

An island holds a two-input NAND, NOR, AND and OR gate, an and-or-invert
(``a21oi``), an exclusive OR, a 2:1 multiplexer, an inverter, a plain and a
strong buffer and a core scan flop (``sg13g2_sdfrbpq_1``), with its own tie
cells. ``scripts/spare_plan.py`` derives the drive of each kind, the largest
distance from any register or gate to a spare of each kind and the island
spacing from the placed design and the slow Liberty. ``make spare-plan``
writes the tables at the end of this section (``doc/spare_tables.rst``) and
the spare settings of the flow (``flow/spares_havel_trk.tcl``).

Cell profile
~~~~~~~~~~~~

The cells of the placed netlist are counted by function. Wider NAND, NOR,
AND and OR gates count with their two-input family, since a change builds
them from two-input spares, and ``a21o``, ``a22oi``, ``a221oi`` and
``o21ai`` count with the and-or-invert. Tie cells, clock gates, spares and
the buffers and inverters that repair inserted are left out. The remaining
37,467 logic cells set the share.

Reach of a spare
~~~~~~~~~~~~~~~~

A metal-only change puts a spare into an existing net. With the island
``d`` um away, the net's old driver drives ``d`` um of wire and the spare's
input in place of its old sinks, and the spare drives ``d`` um of wire back
to them. The change adds:

- the old driver's delay into the new load, less its delay into the old one,
- the spare's delay, with the slower input edge that the wire gives it,
- the Elmore delay of both wires,
- the delay that the old sinks lose to the spare's slower edge.

The model takes the most common gate (``sg13g2_a22oi_1``) as old driver and sink,
with two of its input pins as the old load. Wires carry the platform's
signal resistance and capacitance per micron, both scaled by 1.12, the
larger of the flow's slow-corner scaling (1.11) and sign-off's maximum RC
(1.12). Cell delays and slews come from the NLDM tables. Each kind takes its
worst input pin and edge, and a spare flop the worse of its data side and
its clock-to-output side. The sum is multiplied by 1.05 for sign-off's late
derate. ``scripts/spare_plan.py --check`` holds the model against the timer:
its Liberty reader agrees within 1 ps on 18 arcs, and the added delay of four
spares at 50 and 150 um within 0.04 ns with the same wires read from a SPEF.

Budget
~~~~~~

The tightest paths that a change would join are the half-cycle paths into
the SRAM wrappers. Read capture has at least 0.613 ns of slack in release
1.2's sign-off at the slow corner. The plan keeps 0.1 ns of it, the setup margin of
repair after the tree, for the routed detour and coupling of the new wires,
which leaves 0.513 ns for the added delay. Clock uncertainty and derates of
the existing path are inside the sign-off slack and are not taken again.

Two tighter groups take no spare from an island. The core reset reaches the
wrappers' falling-edge control flops with 0.180 ns of recovery slack through
a buffered tree that a change has no reason to cut. The data launch into the
wrappers has 0.219 ns, and a two-input spare adds about 0.11 ns even beside
its island, so a change on those paths needs more time for them.

Drives and mix
~~~~~~~~~~~~~~

Where drive 1 of a kind reaches less than 150 um, the mix takes a stronger
drive if it reaches at least 5% further. At this budget no gate reaches
150 um even at drive 2, so the mix holds the two-input gates and the
and-or-invert at drive 2, ``sg13g2_inv_4`` and ``sg13g2_buf_2``. The strong
buffer is ``sg13g2_buf_8``, which reaches farthest into a net of 8 pins.
The exclusive OR and the multiplexer exist only at drive 1 and reach 53 and
59 um, which no grid of a sensible count can serve, so they do not set the
grid and their distance is the grid's farthest spare.

Each island holds one spare of each kind. At the count that the reach needs,
2% of the logic cells is fewer than one of each kind an island, so the
profile adds no second spare of any kind. Gate inputs and the flop's data
input are tied low and the flop's clear high, at most 8 inputs on one tie
cell (Liberty's fanout limit), which gives three low and one high tie cell.

Grid and count
~~~~~~~~~~~~~~

Islands stand on a diamond grid, the points of a square grid whose column
and row add up to an even number. Every point lies within the grid spacing
(Manhattan) of such a point, so it needs half the islands of a square grid
with islands at the square centres. A spare lies within half its island's
extent of the island's centre (rows of 24 um, three rows). The spacing is
the largest multiple of 5 um at which every logic cell has an island within
the shortest reach of the kinds that set the grid (about 96 um, the
and-or-invert), less that half extent: 70 um. The derivation counts 212
islands with every island on or near its grid point. The spare stage placed
258 (run r18), because macros, halos and the pin-edge rows push islands off
their points and its later rounds cover what that leaves.

The count comes out at three to four times the plan's own first estimate
of about 2% of the logic cells (6.2% for the derivation's 212 islands, 7.6%
as placed). Two percent would allow a grid of 145 um, whose farthest
spare at 190 um adds 1.03 ns, and release 1.2 has 591 setup and recovery
checks with less slack than that (``func``, slow corner), 505 of them in the
snapshot wrappers. The plan keeps the distance derived from the tightest paths, as
the re-spin requires, and pays in cells: 258 islands of 11 spares and 4 ties
(run r18), 2,838 spares and 1,032 ties, 7.6% of the logic cells and about
2% of the core area. Each spare flop is another sink of the core tree and
another link of a core chain.

Islands in the layout
~~~~~~~~~~~~~~~~~~~~~

- The spare stage (``flow/2_2_spares.tcl``) runs after global placement and
  before scan stitching, the tree and repair. It routes the global placement
  globally to read each gcell's usage over capacity on Metal2 to Metal5.
- Grid points are taken from the most uncovered logic down. An island aims
  at the centre of the logic that no island covers yet and takes the nearest
  place whose gcells stay at or below 75% usage, else the least crowded
  allowed place. The first two rounds search half a spacing around the aim,
  on the even and then the odd grid points, and a last round a whole
  spacing. Cells that global placement left over a macro are left out,
  since legalization moves them to its edge. At 24 taps the pins count as
  cells too, since repair after the tree pulls the registers at the pins
  towards them (release 2.2).
- No island stands in the keep-out, a placement blockage, a macro's halo or
  the 30 um in front of a spine macro's pin edge, which are the rows where
  the spine's pins are reached.
- Cells are named ``spare_<island>_<kind><n>``, the island by its grid
  column and row (``c13r20``). Gates and ties are held (``dont_touch``)
  from creation, so repair never uses them. Flops join ``clk_core`` and
  ``scan_en`` at creation and the core chains at stitching, where they are
  ordered by location like every other scan flop, and are held once the tree
  is built, because a held flop stops the tree builder. Every spare keeps
  its legalized place from the end of placement on.
- A change that uses a spare flop connects only its data input, away from
  its tie, and its output, which already drives the next link of its chain.
  Its clock leaf and chain order stay.

Spare tables
~~~~~~~~~~~~

.. include:: spare_tables.rst

Derivative with 32 taps
-----------------------

``havel_trk32`` is the same RTL at TAPS = 32, the statement's nominal tap
window, for receivers that need the longer channel window. It keeps the
function, ports, clocks, modes, constraints and targets of ``havel_trk`` and
holds eight snapshot macros and the phase macro on an outline of its own,
derived by the rules of `Floorplan`_. The cell is named ``havel_trk32`` in
every view, while the instance names inside equal the 24-tap block's
(``u_correlator``, ``u_snap_mem/u_snap[0..7]``), so one set of flow scripts,
queries and constraints serves both products. The make variable ``DESIGN``
chooses the product, and whatever a run writes per product (outline, spare
plan, build folder, supply feed points, view and cell names) takes its name
from it. The derivative's design description is ``design_havel_trk32.json``
and its sign-off configuration ``signoff/havel_trk32.toml``.

The 24-tap netlist stays that of release 1.5. A change that only the
derivative needs, such as a pipeline stage or a split select, is selected by
TAPS. The 24-tap synthesis is then proved equal to release 1.5's, and make
holds the 24-tap final DEF to release 1.5's checksum (run r27). A change
that both products need is made for both, and both are signed off again.

Bench
~~~~~

Sign-off runs one bench, with the design standing once as ``dut``, on the
RTL and on the synthesized and final netlists, and the bench may not
override parameters. Each product therefore has its own design description,
whose defines ``HAVEL_TRK_TOP`` and ``HAVEL_TRK_TAPS`` set the top's name
and the TAPS default, and the bench instantiates the top through
``HAVEL_TRK_TOP``. The twelve run names stay, so the power workload finds
its run. The model writes the 32-tap cases into a folder of their own
beside the 24-tap cases. At 24 taps the bench must give the verdicts and
figures of release 1.4's bench, and it runs at both counts (run r29).

Size
~~~~

The first synthesis at 32 taps (run r30) counts 42,630 cells, 6,686 of them
registers. That count includes the 1,903 buffers and the nine macros, which
the project's unit report leaves out, so the report gives 40,718 cells.
Release 1.5's synthesis at 24 taps counts 39,791 cells, 5,886 of them
registers (r26), so the eight more taps cost 2,839 cells and 800 registers.
The selects split by group and band (see `Floorplan at 32 taps`_) add 500
cells, for 41,218 without buffers and 43,079 by synthesis's count (r30).
Both stay far below the ceiling of 64,000 cells.

.. list-table:: Cells without buffers at 32 taps, by unit (run r30)
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_correlator``
     - 9,660
   * - ``u_resampler``
     - 7,473
   * - ``u_rotator``
     - 7,283
   * - ``u_combiner``
     - 6,508
   * - ``u_tracker``
     - 3,097
   * - ``u_snap_mem``
     - 1,530
   * - ``u_lane_read``
     - 1,352
   * - ``u_lane_q``
     - 1,304
   * - ``u_lane_i``
     - 1,271
   * - ``u_regs``
     - 695
   * - ``u_sequencer``
     - 431
   * - ``u_phase_mem``
     - 60
   * - top level
     - 48
   * - ``u_rst_core``, ``u_rst_host``
     - 3 each
   * - total
     - 40,718

Outline
~~~~~~~

The outline follows the rule of `Floorplan`_: a 1.2 to 1 die, 53% starting
utilization over the core less the keep-out, a square keep-out of a quarter
of the die height in the north-east corner, and core margins of 20.16 um
(42 sites) in x and 22.68 um (6 rows) in y.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - standard cells at synthesis, with the split selects (r30)
     - 677,004.9 um2
   * - eight 512x64 (784.48 x 191.34 um) and one 256x16 (236.8 x 118.78 um)
     - 1,200,819.2 + 28,127.1 = 1,228,946.3 um2
   * - free core area needed, 1,905,951.2 um2 / 0.53
     - 3,596,134 um2
   * - die height that gives it
     - 1815.03 um
   * - core height, 468.17 rows rounded to 468 rows of 3.78 um
     - 1769.04 um, die height 1814.40 um
   * - core width, 1.2 x 1814.40 - 40.32, exactly 4452 sites of 0.48 um
     - 2136.96 um, die width 2177.28 um
   * - keep-out side, 1814.40 / 4
     - 453.600 um
   * - free core area, 2136.96 x 1769.04 - 433.44 x 430.92
     - 3,593,590 um2
   * - starting utilization
     - 53.04%
   * - die area
     - 3,950,457 um2 (3.9505 mm2)

The keep-out runs from (1723.68, 1360.80) um to the die corner. The first
synthesis without the split selects (674,632 um2) gives the same die on the
row and site grid. The first placement at 32 taps (run r02) had 2186.4 x
1822.0 um, from the larger standard-cell area of r01 (689,294 um2).

The outline is frozen with the derivative's first full pass (r31 to r33):
die 2177.280 x 1814.400 um (3,950,457 um2), keep-out 453.600 um square in
the north-east corner, 53.04% starting utilization from 677,005 um2 of
synthesized cells and 1,228,946 um2 of macros. Its first global route has
zero tracks over capacity (r31) and its first trees meet their targets
(r32), so this die area can become a goal in the derivative's limits. The
24-tap goal of 3,198,000 to 3,216,000 um2 does not apply to it.

Floorplan at 32 taps
~~~~~~~~~~~~~~~~~~~~

The data flow sets the floorplan as at 24 taps:

- The correlator writes all eight macros in the same two cycles, 512 bits in
  all, tap group ``m`` to macro ``m``.
- The tracker reads the prompt, early and late taps from the correlator's
  hold register through one select over all taps (1,024 bits), not from the
  macros.
- The combiner reads one macro a cycle.

The starting point is release 1.0's plan with the north row back: two
macros flush west in the north row with pins south, the spine of four back
to back with no centre gap (the upper pair MX with pins north, the lower
pair R0 with pins south), and the south row of two macros and the phase
macro, MX with pins north. The 24-tap work showed that narrow channels
between macro groups overflow (r02: 2,962 tracks in the west corridor and
2,705 in the centre gap), so no such channel is opened again. Each band then
faces the pin edges of four snapshot macros.

With the correlator in one band, 256 write bits would cross the spine, and
with the read select in the other band 256 read bits more. That is twice
the 24-tap block's crossing, whose zero overflow had a margin of 1 to 2
tracks (r18). The tap groups are therefore placed by band, each beside its
macro's wrapper, so that only the chip bus and the weights cross the spine
for the writes. The tracker sits with the hold register, and the read and
tap selects are split by band where the first placement shows the crossing
as the cause. The east corridor carries the rest of the traffic between the
bands beside the lanes, resampler and rotator.

With a core 1769.04 um high, the north and south rows and a spine of two
back-to-back macros leave each band about 500 um, against 410 um for the
24-tap lower band. The spine starts 59 um from the core's west edge as at 24
taps, which leaves an east corridor of about 507 um (294 um at 24 taps).
The north row's two macros end about 132 um west of the keep-out, which
leaves the slot for ``clk_core`` and ``rst_core_n``.

.. list-table:: Regions at 32 taps (placed extents from run r31)
   :header-rows: 1

   * - Region (from north)
     - Extent (y, um)
     - Contents
   * - north row
     - 1598.94 to 1790.28
     - two snapshot macros flush west, R0 with pins south; the clock slot
       east of them
   * - upper band
     - 1098.54 to 1598.94
     - wrappers and tap groups of the four macros that face it
   * - spine
     - 710.64 to 1098.54
     - four snapshot macros back to back, upper pair MX, lower pair R0
   * - lower band
     - 214.02 to 710.64
     - wrappers and tap groups of the four macros that face it
   * - south row
     - 22.68 to 214.02
     - two snapshot macros and the phase macro, MX with pins north; host and
       test pins east of them

The first placement (r31) puts the register block, the sequencer and the
tracker's loop in the lower band's east end beside the rotator, the combiner
in the lower band's west half, and the resampler and lanes in the east
corridor. Each band's tap groups, their wrappers and the tracker's select
among each group's four taps stand in strips of 75.6 um in front of their
macros' pin edges, fenced for global placement only. The tracker's tap
select and the snapshot read select are written in parts (a group's four
taps, a band's four groups or macros, then one word), so one 32-bit word of
the tap select and one 64-bit word of the read select cross the spine. The
spine is crossed by 379 nets, against 538 with single selects and no fences
and 771 in the first run.

.. list-table:: First placement and global route at 32 taps
   :header-rows: 1

   * - Figure
     - Aim
     - Run r31
   * - starting utilization at the floorplan
     - about 53%
     - 53.04%
   * - global route overflow, whole die
     - 0 tracks
     - 0 tracks (1,937 with single selects and no fences)
   * - worst setup after placement, functional, slow
     - above 0
     - +0.615 ns

Floorplan of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's strips put the chip bus over the whole die: each of its 160
registers loads one tap in every group, every cycle, and with a strip before
each macro in both bands it took 645 mm of wire, 599 buffers and 6.34 mW
(r40). The snapshot writes, which the strips kept short, change twice a
sub-block, so their wire costs tracks rather than power. Release 2.1 keeps
the outline, keep-out, pins, macro rows, power grid and constraints of 2.0
and turns the trade round. Its changes stand in
``flow/settings_havel_trk32.tcl``, read after the shared settings. From
release 2.2 the 24-tap block has settings of its own too
(``flow/settings_havel_trk.tcl``), which keep its spine's east corners free
of cells for 50 um, as here, and let its islands cover the pins.

- The eight tap groups and the tracker are fenced together in the upper
  band, x 420 to 1600 um between the pin strips of the north row and the
  spine (61% full). The chip bus stays inside the fence, and the tracker
  sits with the hold registers that its selects read. The rotator and the
  resampler take the east corridor beside the fence, and the combiner
  stays in the lower band by the MAC pins.
- The writes to the lower band's four macros leave the fence to the east and
  run down a lane beside the spine, which holds no cells. Its corners beside
  the spine's east end are kept free of cells for 50 um too, because the
  turns from the bands into the lane overflowed there by a track. The lane
  is 67.2 um wide from release 2.2, since at 60 um its vertical tracks in
  the gcell row of the spine's south edge overflowed by one.
- The snapshot memory's shared address, enable and read-select logic serves
  all eight wrappers, the correlator and the combiner. It is fenced in a box
  east of the lane at the spine's mid height, beside the core reset
  synchronizer and for the same reason: from there both bands are reached
  without crossing the spine within the half cycle to the wrappers'
  falling-edge flops.
- The fences hold for global placement only. The spare plan was derived
  again on this placement (island pitch 75 um).

The candidates, each judged at global route by the flow's power, overflow
and worst slack by class, are in r42.

Clocking at 32 taps
~~~~~~~~~~~~~~~~~~~

``clk_core`` enters in the north slot beside the keep-out, and the trunk
runs down the east corridor with a tap for each band, as at 24 taps. The
die is 178 um higher, so the farthest flops, at the west end of the lower
band, are about 3.1 to 3.3 mm of wire from the root (1.35 to 1.6 mm down the
east corridor and 1.65 mm west), against 3.0 mm at 24 taps. At 0.45 to
0.6 ns a millimetre with the derate, that path takes about 1.5 to 2.1 ns,
which leaves 0.6 to 1.2 ns of the 2.7 ns for the clock gates and the leaf
levels. Insertion and skew are therefore checked at the first tree, before
the outline is frozen. Each lane tree stays local to its capture flops at
the east pins below the keep-out, with the budget of `Lane capture`_.

.. list-table:: Core and lane trees
   :header-rows: 1

   * - Figure
     - Limit
     - 24 taps, release 1.3 layout (r19)
     - 32 taps, first pass (r32)
     - 32 taps, closure layout (r35)
   * - core insertion, own report, slow and fast
     - 2.7 ns
     - 1.837 ns, 0.808 ns
     - 2.018 ns, 0.895 ns
     - 1.976 ns, 0.870 ns
   * - core skew, own report, slow and fast
     - 0.6 ns
     - 0.208 ns, 0.087 ns
     - 0.283 ns, 0.144 ns
     - 0.261 ns, 0.123 ns
   * - lane I insertion, spread, capture margin, slow
     - 2.7 ns, 0.5 ns, above 0
     - 1.197, 0.019, 0.780 ns
     - 0.973, 0.005, 0.960 ns
     - 0.889, 0.001, 0.980 ns
   * - lane Q insertion, spread, capture margin, slow
     - 2.7 ns, 0.5 ns, above 0
     - 1.098, 0.007, 0.781 ns
     - 0.857, 0.009, 1.012 ns
     - 0.861, 0.022, 1.008 ns

Timing risks
~~~~~~~~~~~~

- Each sample fans out to 32 tap accumulators, not 24.
- The half-cycle paths into the SRAM wrappers, the 24-tap block's worst,
  reach two more macros.
- The CIR latency is about 4,143 of 4,200 cycles (16 tap pairs x 256
  reads, `Latency budgets`_), which leaves about 57 cycles for any stage
  added to the combiner's read path.

Core reset at 32 taps
~~~~~~~~~~~~~~~~~~~~~

The wrappers' enable flops take the core reset at the falling edge, so its
release must reach them within half a cycle: 4.006 ns, less about 0.3 ns by
which their capture clock leads the synchronizer's launch clock, 0.24 ns of
uncertainty and 0.2 ns of recovery time, which leaves about 3.2 ns after the
launch for the synchronizer's clock-to-output, its bypass mux and the
distribution. With eight macros these 27 flops lie on both sides of the
spine, up to 1.3 mm from the die's centre. The SRAMs block Metal1 to
Metal4, and Metal5 crosses them only from east to west, so a wire between
the bands takes the corridor east of the spine. Left to repair, which
buffers the whole 6,000-load reset net for slew, the release reached the
north-west wrapper over 3.3 mm and 22 buffers and missed by 84 ps by the
flow's extraction (r33).

The synchronizer's two stages and its bypass are therefore placed together
just east of the spine's lane at mid height, where both bands are reached
without crossing the spine. The falling-edge flops get a branch of their
own, held against repair: a trunk of ``buf_16`` along the corridor with a
tap at each leaf row, then a row of ``buf_8`` along each leaf row to its
wrapper, at most 250 um apart. At the slow corner a ``buf_8`` stage over
250 um takes about 0.15 ns, so the farthest wrapper (about 1.9 mm) is
reached in about 1.7 ns, with over 1 ns to spare (r35). The other flops
keep repair's tree and a full cycle. The 24-tap floorplan has no north row,
and its layout is not changed.

Spares and power
~~~~~~~~~~~~~~~~

The spare islands follow the derivation of `Release 1.3: spare cells`_, run
again on the derivative's placement by ``make DESIGN=havel_trk32
spare-plan``, which writes the derivative's own spare settings and tables.
Its islands, spares and reach came with the first full pass (r33) and were
derived again on release 2.1's placement.

From release 2.1 the derivative's limits hold a goal of at most 43.0 mW at
the workload, at the typical corner, beside the 24-tap product's 40.0 mW.
Release 2.0 drew 46.15 mW. The flow's own power report (``make
flow-power``) reads the typical corner with sign-off's Liberty revision and
the workload's activity on the databases after the tree, at global route and
after routing, and judges floorplans at global route. It reads about 6.8 mW
under sign-off at both tap counts, almost all in the flops' clock pins
(r41), so it counts savings of wire, buffers and tree one for one.
