Havel-TRK interface
===================

This is what the block's neighbours see: the ADC lanes, the ranging MAC, the
host MCU and the tester. Function and number formats are in the
specification. Both products, ``havel_trk`` with 24 taps and ``havel_trk32``
with 32, have these ports and registers. Where the tap count matters the
text gives both, and `Tap count`_ lists every difference.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     - 
     - core clock, 124.8 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_lane_i``, ``clk_lane_q``
     - in
     - 1
     - 
     - forwarded lane clocks, 124.8 MHz
   * - ``rst_lane_i_n``, ``rst_lane_q_n``
     - in
     - 1
     - async
     - lane resets, active low
   * - ``lane_i_data``, ``lane_q_data``
     - in
     - 24
     - lane rising edge
     - four 6-bit samples, ``[5:0]`` earliest; valid 1.5 ns either side of the
       rising edge at the pins
   * - ``sts_start``
     - in
     - 1
     - ``clk_core``
     - one-cycle start of an STS
   * - ``sts_valid``, ``sts_ready``
     - in, out
     - 1
     - ``clk_core``
     - polarity handshake; a byte moves when both are high at an edge
   * - ``sts_data``
     - in
     - 8
     - ``clk_core``
     - eight pulse polarities, bit 0 first, 1 for +1
   * - ``cir_valid``, ``cir_ready``
     - out, in
     - 1
     - ``clk_core``
     - CIR handshake; a word moves when both are high at an edge
   * - ``cir_data``
     - out
     - 64
     - ``clk_core``
     - one tap, ``[31:0]`` I and ``[63:32]`` Q
   * - ``cir_last``
     - out
     - 1
     - ``clk_core``
     - high with the last tap, ``TAPS - 1``; read only while ``cir_valid``
       is high
   * - ``trk_valid``
     - out
     - 1
     - ``clk_core``
     - one cycle per loop update
   * - ``trk_ppm``
     - out
     - 16
     - ``clk_core``
     - offset after the update, ``P[23:8]``; holds between updates
   * - ``trk_lock``
     - out
     - 1
     - ``clk_core``
     - loop in lock
   * - ``clk_host``
     - in
     - 1
     - 
     - host clock, 32 MHz
   * - ``rst_host_n``
     - in
     - 1
     - async
     - host reset, active low
   * - ``host_req``, ``host_ack``
     - in, out
     - 1
     - ``clk_host``
     - four-phase request and acknowledge
   * - ``host_we``
     - in
     - 1
     - ``clk_host``
     - 1 for a write
   * - ``host_addr``
     - in
     - 8
     - ``clk_host``
     - word address
   * - ``host_wdata``, ``host_rdata``
     - in, out
     - 32
     - ``clk_host``
     - write and read data
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test: every clear follows its reset pin
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 to shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - per chain
     - chains 0 to 4 core, 5 lane I, 6 lane Q, 7 host

Every output is driven from a flip-flop. Outputs of the ``clk_core`` domain are
low while the core is in reset. ``scan_out`` is 0 until chains are stitched.

MAC timing
----------

- ``sts_start`` is taken in one cycle. It is accepted when the tracker is
  armed and idle; otherwise it is counted in IGNORED.
- ``sts_ready`` rises at the earliest in the cycle after an accepted
  ``sts_start``. The MAC may send every polarity byte of the STS from then
  on, and must send byte ``j`` before its first pulse is due. That pulse is
  ``8j``, in segment ``g = 8j div (512 NSB / L)``, and its STS cycle is
  ``128 g (NSB + GAP) + (8j - g 512 NSB / L) L / 4``.
- The CIR is one word a tap, tap 0 first. With ``cir_ready`` high,
  ``cir_last`` leaves within 4,200 core cycles of the FIFO read of the
  STS's last chip, as the specification's latency budgets count them.
- ``cir_valid`` holds with ``cir_data`` and ``cir_last`` until ``cir_ready``
  takes the word. ``cir_ready`` may stay low for any time; the combiner then
  stops.
- ``trk_valid`` pulses once per snapshot.

Host access
-----------

The host raises ``host_req`` with ``host_we``, ``host_addr`` and
``host_wdata`` stable, and holds them until ``host_ack`` rises. It then drops
``host_req``, and the block drops ``host_ack`` after it. ``host_rdata`` is
valid while ``host_ack`` is high after a read. An access takes about 4 host
cycles plus 3 core cycles each way. No access starts while the core or the host
side is in reset, nor in the 16 core cycles after a core reset ends. A core
reset reaches the host side through two host stages, so ``host_ack`` can still
rise at the first two host edges after the core reset asserts, for an access
that the core had already carried out. Its read data are then the value read
before the reset, since the core's read hold flops have no reset. A write takes effect at one core edge. A read
returns the register as it was at one core edge.

Registers
---------

Word addresses. Unlisted addresses read 0 and ignore writes. Fields not listed
read 0.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - ID
     - RO
     - ``[31:8]`` 0x485452 ("HTR"), ``[7:0]`` TAPS
     - by product, see `Tap count`_
   * - 0x01
     - CTRL
     - WO
     - ``[0]`` ARM, ``[1]`` DISARM, ``[2]`` CLEAR sticky bits and IGNORED,
       ``[3]`` CAPTURE lane words; a 1 acts once, reads 0; ARM, DISARM and
       CAPTURE act one edge after the access edge, CLEAR at it; DISARM wins
       over ARM in one write, but the ARM is still judged, so a refused ARM
       sets ARM_REFUSED
     - 0
   * - 0x02
     - STATUS
     - RO
     - ``[0]`` ARMED, ``[1]`` STS_BUSY, ``[2]`` CIR_BUSY, ``[3]`` LOCK,
       ``[4]`` LANE_I_ERR, ``[5]`` LANE_Q_ERR, ``[6]`` UNDERRUN,
       ``[7]`` CIR_BAD, ``[8]`` ARM_REFUSED, ``[9]`` FIFO_ERR,
       ``[10]`` LANE_I_RESET, ``[11]`` LANE_Q_RESET, ``[12]`` LOCK_LOST
       (from release 1.2); bits 4 to 6, 8, 9 and 12 are sticky
     - 0
   * - 0x03
     - STS_CFG
     - RW
     - ``[1:0]`` NSEG - 1, ``[7:2]`` NSB - 1, ``[11:8]`` GAP,
       ``[14:12]`` SPACING (2 to 6; other values act as 3),
       ``[15]`` BAD_UNLOCKED (from release 1.4); ``[31:16]`` read 0
     - 0x31FF
   * - 0x04
     - CHANNEL
     - RW
     - ``[4:0]`` Nc
     - 13
   * - 0x05
     - LOOP_GAIN
     - RW
     - ``[3:0]`` KTHETA, ``[7:4]`` KFREQ, ``[11:8]`` KTIME (15 turns the timing
       term off)
     - see below
   * - 0x06
     - PPM_INIT
     - RW
     - ``[23:0]`` initial ``P``
     - 0
   * - 0x07
     - PROMPT
     - RW
     - ``[4:0]`` prompt tap K, 1 to TAPS - 2 (others act as 8)
     - 8
   * - 0x08
     - Q_OFFSET
     - RW
     - ``[1:0]`` two's complement, -1, 0 or +1 (2 acts as 0)
     - 0
   * - 0x09
     - LOCK_MIN
     - RW
     - ``[15:0]`` minimum prompt magnitude for lock
     - 256
   * - 0x0A
     - IGNORED
     - RO
     - ``[15:0]`` ignored ``sts_start`` count, saturating
     - 0
   * - 0x0B
     - CHIP0
     - RO
     - ``[15:0]`` I word index of chip 0 of the last STS (chip 0 is sample 0
       of that word)
     - 0
   * - 0x0C
     - LANE_I_WORD
     - RO
     - ``[23:0]`` I word captured by CAPTURE
     - 0
   * - 0x0D
     - LANE_Q_WORD
     - RO
     - ``[23:0]`` Q word paired with it
     - 0
   * - 0x0E
     - PPM
     - RO
     - ``[23:0]`` present ``P``
     - 0
   * - 0x0F
     - LEVEL
     - RO
     - ``[4:0]`` I FIFO level, ``[12:8]`` Q FIFO level
     - 0

The STS_CFG reset value selects four segments of 64 sub-blocks, a gap of one
sub-block, a spacing of 8 and BAD_UNLOCKED at 0 (0x31FF). LOOP_GAIN resets to
KTHETA 1, KFREQ 7, KTIME 15 (0x0F71). With the phase gain of 1/2, KFREQ 4
gives a frequency gain of about Nc/16 per update, far above critical damping,
and the model's loop slips cycles from a phase error of half a turn. KFREQ 7
locks within about 13 updates at 50 ppm and pulls in from 20 ppm off.

LOCK_LOST (from release 1.2) is set by a loop update that ends a lock, by the
rule in the specification's tracker section, and reads 1 from the edge at
which ``trk_lock`` falls. Only CLEAR and a core reset clear it, so a host that
clears it before an STS and reads it after ``cir_last`` learns whether that
STS lost lock. Snapshots after a loss are combined with phase estimates taken
out of lock, and CIR_BAD is set for it only with BAD_UNLOCKED at 1.

CIR_BAD marks a CIR that must not be used. While an STS runs or its CIR is
combined (STS_BUSY or CIR_BUSY), it is set by a stream error: a lane seen in
reset, an underrun or a FIFO error. With STS_CFG.BAD_UNLOCKED at 1 (from
release 1.4) it is also set by a loop update that sets LOCK_LOST, and at the
start of combining when ``trk_lock`` is low, which covers a loop that never
locked or held lock for too few updates to set LOCK_LOST. CIR_BAD then holds
until the next accepted ``sts_start``, which clears it unless a stream error
is seen in that same cycle. It is not sticky, so CLEAR leaves it. A core reset
clears it. BAD_UNLOCKED is read in the cycle that uses it. With the bit at 0
the block behaves as release 1.3, and LOCK_LOST does not depend on it. The
exact cycles are in the specification's CIR quality section.

Tap count
---------

The two products differ only where the tap count reaches the ports and
registers:

.. list-table::
   :header-rows: 1

   * - Item
     - ``havel_trk``
     - ``havel_trk32``
   * - ID reset value (``[7:0]`` TAPS)
     - 0x48545218
     - 0x48545220
   * - CIR words per STS, ``cir_last`` with
     - 24, tap 23
     - 32, tap 31
   * - PROMPT values taken as written
     - 1 to 22
     - 1 to 30
   * - snapshot macros behind the CIR
     - six 512x64
     - eight 512x64
   * - CIR latency after the STS, bound 4,200 cycles
     - 3,119 cycles, the bench's ``cir_latency_cycles`` (r24)
     - 4,143 cycles, the bench's ``cir_latency_cycles`` (r29), as the budget gives

At 32 taps the combiner reads 16 tap pairs in place of 12, each with one
read a snapshot, which adds up to 1,024 cycles to the CIR latency. Since an ``sts_start`` is
accepted only after ``cir_last``, the block stays busy that much longer
after each STS.

Only the 24-tap and 32-tap cells are built and signed off. The RTL also
takes 28 taps, which the specification accepts: ID then reads 0x4854521C,
seven snapshot macros stand behind the CIR and its latency is 3,631 cycles.
That count is run through lint and the twelve bench runs at RTL alone
(``make bench-taps28``, run r34), with no synthesis, layout or sign-off.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - CLEAR in the cycle that hardware sets a sticky bit, LOCK_LOST included
     - the bit stays set; a lane error stays set for as long as the lane is
       seen in reset
   * - an update whose lock test fails in the cycle of a lane event (from
       release 1.2)
     - the lane event clears ``trk_lock`` and the lock counter, and LOCK_LOST
       is not set
   * - an update whose lock test fails in the cycle of an accepted
       ``sts_start`` (from release 1.2)
     - cannot meet at the ports, since ``sts_start`` is accepted only while
       the block is idle, after the last update of the STS; in the tracker the
       accept drops the update, so LOCK_LOST would not be set
   * - a write of STS_CFG.BAD_UNLOCKED at the edge at which a loss of lock or
       the start of combining would set CIR_BAD (from release 1.4)
     - the set sees the old value of the bit, since the write takes effect at
       its access edge; a write of 1 at that edge does not set CIR_BAD, and a
       write of 0 does not stop the set
   * - CLEAR while CIR_BAD is set, or in the cycle that sets it (from release
       1.4)
     - CIR_BAD is not sticky, so CLEAR leaves it; it holds until the next
       accepted ``sts_start`` or a core reset
   * - an update whose lock test fails in the cycle of a lane event, with
       BAD_UNLOCKED at 1 (from release 1.4)
     - LOCK_LOST is not set, so the update adds no CIR_BAD term; CIR_BAD
       already reads 1, since the lane's stream error set it one edge earlier
   * - CLEAR and an ignored ``sts_start`` in one cycle
     - IGNORED reads 1 after it
   * - a read of a register that a write changes at the same edge
     - the read returns the old value
   * - ARM and ``sts_start`` at the same edge
     - ``sts_start`` sees the state before the write, so it is ignored and
       counted if the tracker was not armed
   * - DISARM during an STS
     - the STS runs to ``cir_last``; the next ``sts_start`` is ignored
   * - ``sts_start`` during an STS or while the CIR is sent
     - ignored and counted; the STS in progress is unchanged
   * - a configuration write during an STS
     - taken at once; STS_CFG, CHANNEL, PROMPT and the gains are read when
       used, so the host should not change them during an STS
   * - lane reset and ARM at the same edge
     - the lane reset wins; ARM is refused
   * - CAPTURE while the FIFOs are empty
     - the words read as zeros and FIFO_ERR is set
   * - two writes from the host
     - cannot meet, since the handshake passes one access at a time
