Integration notes
=================

Havel-TRK is a flat hard block in IHP SG13G2, built from one RTL as two
cells: ``havel_trk`` with 24 taps and the derivative ``havel_trk32`` with
32. Each routes on Metal1 to Metal5, carries its supply grid up to
TopMetal1 and leaves TopMetal2 to the chip. A square keep-out in its
north-east corner is left to the chip for the synthesizer's loop filter.
These notes give what the chip must provide at the block's pins, how the
host brings the block up, and how each hand-off view was made.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Item
     - ``havel_trk``
     - ``havel_trk32``
   * - taps, snapshot SRAMs (512x64)
     - 24, six
     - 32, eight
   * - phase SRAM (256x16)
     - one
     - one
   * - die (um)
     - 1964.16 x 1636.74
     - 2177.28 x 1814.40
   * - keep-out side (um)
     - 409.185
     - 453.600
   * - views, under ``build/havel_trk/route/views`` and
       ``build/havel_trk32/route/views``
     - ``final.gds``, ``havel_trk.lef``, ``havel_trk_<corner>.lib``,
       ``havel_trk_<corner>.spef``, ``havel_trk_<mode>_<corner>.sdc``, ``final.v``,
       ``final_pg.v``
     - the same files, named ``havel_trk32`` in place of ``havel_trk``
   * - state
     - release 2.3 (layout and recording sign-off r49)
     - release 2.3 (layout and recording sign-off r49)

Every view names its cell, and the instance names inside are the same in
both. The ports, pin sides and pin order, clocks, resets, modes, bring-up,
MAC rules, port budgets, scan modes and the way each view is made are
common to both cells. They differ in the die size and keep-out, in the
macro count (the derivative adds a north row of two snapshot SRAMs west of
the core clock pin), in the pin positions along each side, the supply feed
points and the chain lengths, and in every figure measured on a layout.
These notes give those for ``havel_trk``, and the derivative's where they
differ, from its release 2.3 layout (r49). Firmware tells the
cells apart by ID ``[7:0]`` (0x18 or 0x20, see the interface description).

Pins
----

The lanes enter on the east side below the keep-out, with lane I above lane
Q. ``clk_core`` and ``rst_core_n`` enter on the north side in the slot west
of the keep-out, the MAC ports on the west side, and the register and test
ports on the south side east of the south row of SRAMs. Every signal pin is
0.72 x 0.2 um on Metal3 (east and west) or 0.2 x 0.72 um on Metal2 or Metal4
(north and south). The table below is written from the final layout by
``scripts/pin_table.py`` (``make pin-table``), and ``make route-views`` fails
when it no longer matches the layout.

.. include:: pins.rst

The derivative has the same pins in the same order on the same sides, at
positions of its own, written from its final layout in the same way:

.. include:: pins_havel_trk32.rst

Clocks
------

All four clocks are asynchronous to each other, and the block needs no phase
relation between them. Each enters at its own pin and has its own tree inside
the block.

.. list-table::
   :header-rows: 1

   * - Clock
     - Side
     - Source
     - Functional mode
     - Scan shift
   * - ``clk_core``
     - north
     - synthesizer divided by 4
     - 124.8 MHz (8.0128 ns)
     - 25 MHz (40 ns) from the tester
   * - ``clk_lane_i``, ``clk_lane_q``
     - east
     - forwarded by each sub-ADC with its data, at any phase
     - 124.8 MHz (8.0128 ns)
     - 25 MHz (40 ns) from the tester
   * - ``clk_host``
     - south
     - host MCU
     - 32 MHz (31.25 ns)
     - 25 MHz (40 ns) from the tester

Lane data are launched on the falling edge of the lane clock and must be
valid 1.5 ns either side of each rising edge at the block's pins. The chip
must route each lane's clock and its 24 data bits so that this window holds
at the pins. The capture flops sit at the pins on a short local tree. The
tables give the 24-tap block's release 2.3 layout (run r49), from
``scripts/lane_capture_report.tcl`` and ``scripts/clock_report.tcl`` with
maximum RC at the slow corner and minimum RC at the fast one. Insertion is
the latest clock arrival at a capture flop, spread the range of arrivals
over the lane's 24 capture flops, and the margins are the worst slack to the
window from the data pins.

.. list-table:: ``havel_trk`` lane capture flops (ns)
   :header-rows: 1

   * - Lane
     - Corner
     - Insertion
     - Spread
     - Setup margin
     - Hold margin
   * - I
     - slow
     - 1.071
     - 0.018
     - 1.499
     - 0.887
   * - I
     - fast
     - 0.445
     - 0.006
     - 1.362
     - 1.217
   * - Q
     - slow
     - 1.061
     - 0.008
     - 1.631
     - 0.794
   * - Q
     - fast
     - 0.422
     - 0.005
     - 1.395
     - 1.200

.. list-table:: ``havel_trk`` trees over all their flops and macros (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion
     - Skew
     - Mean arrival
   * - ``clk_core``
     - slow
     - 1.957
     - 0.314
     - 1.708
   * - ``clk_core``
     - fast
     - 0.863
     - 0.123
     - 0.760
   * - ``clk_host``
     - slow
     - 0.442
     - 0.006
     - 0.412
   * - ``clk_host``
     - fast
     - 0.191
     - 0.002
     - 0.177
   * - ``clk_lane_i``
     - slow
     - 1.113
     - 0.057
     - 1.011
   * - ``clk_lane_i``
     - fast
     - 0.465
     - 0.029
     - 0.417
   * - ``clk_lane_q``
     - slow
     - 1.157
     - 0.092
     - 1.055
   * - ``clk_lane_q``
     - fast
     - 0.482
     - 0.057
     - 0.433

The Liberty views carry these insertions as clock-tree arcs, so a chip that
balances its own registers against the block's reads them there.

The derivative's figures come from its release 2.3 layout (run r49), with
the same scripts and corners:

.. list-table:: ``havel_trk32`` lane capture flops (ns)
   :header-rows: 1

   * - Lane
     - Corner
     - Insertion
     - Spread
     - Setup margin
     - Hold margin
   * - I
     - slow
     - 1.113
     - 0.013
     - 1.545
     - 0.844
   * - I
     - fast
     - 0.468
     - 0.006
     - 1.383
     - 1.194
   * - Q
     - slow
     - 1.024
     - 0.012
     - 1.466
     - 0.909
   * - Q
     - fast
     - 0.430
     - 0.005
     - 1.350
     - 1.226

.. list-table:: ``havel_trk32`` trees over all their flops and macros (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion
     - Skew
     - Mean arrival
   * - ``clk_core``
     - slow
     - 1.829
     - 0.300
     - 1.603
   * - ``clk_core``
     - fast
     - 0.809
     - 0.141
     - 0.696
   * - ``clk_host``
     - slow
     - 0.514
     - 0.003
     - 0.482
   * - ``clk_host``
     - fast
     - 0.218
     - 0.003
     - 0.202
   * - ``clk_lane_i``
     - slow
     - 1.179
     - 0.073
     - 1.079
   * - ``clk_lane_i``
     - fast
     - 0.500
     - 0.038
     - 0.454
   * - ``clk_lane_q``
     - slow
     - 1.071
     - 0.050
     - 0.984
   * - ``clk_lane_q``
     - fast
     - 0.451
     - 0.023
     - 0.408


Clock gates stop the core clock of registers that have nothing to take. All
are ``sg13g2_slgcp_1`` behind the clock-gate wrapper, with ``scan_en`` as
their test enable, and each enable comes from reset flops of the core domain.
The duties are those of the workload run (r12).

.. list-table::
   :header-rows: 1

   * - Registers
     - Enable
     - Share of cycles
   * - tap accumulators, one gate per group of four taps
     - a weight for the group during an STS, or the sub-block end
     - 0.44
   * - snapshot hold registers
     - the sub-block end
     - 0.007
   * - polarity buffer
     - a byte pushed
     - 0.055
   * - address and data launch flops of each SRAM, on the inverted clock
     - a read or write of that macro
     - 0.028 (snapshot), 0.090 (phase)
   * - read capture flops of each SRAM
     - read data due
     - 0.014 (snapshot), 0.083 (phase)
   * - combiner
     - its start, then combining
     - 0.083
   * - tracker
     - a snapshot strobe, a loop update in progress, or an accepted start
     - 0.20
   * - lane FIFO words, one gate per word, on each lane clock
     - a write of that word
     - 0.063
   * - configuration registers, and the read hold of the host port
     - a write of the register, and a register access
     - under 0.001

Resets
------

Each domain has its own active-low reset pin: ``rst_core_n``,
``rst_lane_i_n``, ``rst_lane_q_n`` and ``rst_host_n``. A reset may be
asserted at any time, in any order and without a running clock, since it
clears its domain's registers at once. It is released through a two-flop
synchronizer of its own domain, so the domain leaves reset at the second
rising edge of its clock after the pin rises. The chip must therefore keep
that clock running for the release to take effect. The pins need no timing
against the clocks on release, because the synchronizers take care of it.
On assertion the constraints bound the path from each pin to its
synchronizer to one core period.

The testbench checks reset pulses of 30 ns on a lane, 12 core cycles on the
core and 100 ns on the host, with the clocks running. Shorter pulses are not
verified, so the chip should hold each reset at least that long.

A domain's flops are cleared only by its own reset. Another domain's reset
reaches it only as a synchronized level that acts at one of its clock edges.
A reset of one domain alone does the following:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - After release
   * - core
     - Every core register and all status clear, Q_OFFSET returns to 0 and
       the tracker is disarmed. ``sts_ready``, ``cir_valid``, ``trk_valid``
       and ``host_ack`` stay low until the core has left reset. The one
       exception is an access that the core had already carried out, which
       can still be acknowledged at the first two host edges, with the data
       read before the reset.
     - No access starts in the first 16 core cycles, and a pending access
       waits for them. The host repeats the bring-up procedure.
   * - lane I or Q
     - The lane stops writing its FIFO. The core flushes both FIFOs, sets
       LANE_I_ERR or LANE_Q_ERR, drops ``trk_lock`` from the fourth core
       edge after the pin falls, disarms the tracker and marks a CIR in
       progress bad. An STS in progress still runs to ``cir_last``.
     - STATUS.LANE_I_RESET or LANE_Q_RESET clears once the core sees the
       lane running. The host repeats the bring-up procedure.
   * - host
     - The host side of the register port clears and ``host_ack`` stays
       low. An access already passed to the core finishes there, and no new
       one starts. Core registers keep their values.
     - Accesses resume, and nothing needs to be set again.

At power-up the four resets may be released in any order. The host starts
the bring-up procedure once all four are released.

Bring-up
--------

After any lane or core reset the pairing of I and Q words is unknown, since
the two FIFOs start at unrelated lane edges. The host finds the Q word offset
with the ADCs on their ramp test pattern, in which every lane word carries a
24-bit count of its sample instant and both sub-ADCs count the same instants.
The registers involved are these (the interface description has every
field):

.. list-table::
   :header-rows: 1

   * - Addr
     - Register
     - Used for
   * - 0x01
     - CTRL
     - ``[0]`` ARM, ``[2]`` CLEAR, ``[3]`` CAPTURE
   * - 0x02
     - STATUS
     - ``[0]`` ARMED, ``[8]`` ARM_REFUSED, ``[9]`` FIFO_ERR
   * - 0x08
     - Q_OFFSET
     - ``[1:0]`` Q word offset, -1, 0 or +1 in two's complement
   * - 0x0C
     - LANE_I_WORD
     - I word captured by CAPTURE
   * - 0x0D
     - LANE_Q_WORD
     - Q word paired with it
   * - 0x0F
     - LEVEL
     - ``[4:0]`` I FIFO level, ``[12:8]`` Q FIFO level

The procedure is:

1. Put both sub-ADCs into the ramp pattern.
2. Wait until LEVEL shows at least 4 words in each FIFO, the least that
   arming accepts. The block centres both FIFOs at 6 words while no STS
   runs.
3. Write CTRL.CLEAR and then CTRL.CAPTURE. If STATUS.FIFO_ERR is set after
   that, a FIFO was empty and the capture must be repeated.
4. Read LANE_I_WORD and LANE_Q_WORD. The Q count less the I count is the
   pairing error ``e`` in words.
5. Write ``Q_OFFSET - e`` to Q_OFFSET. The result must lie between -1 and
   +1. Otherwise reset both lanes together and start again from step 2.
6. Capture and read once more to confirm that both words carry the same
   count, then return the ADCs to normal data.
7. Write CTRL.CLEAR, program STS_CFG, CHANNEL, LOOP_GAIN, PPM_INIT, PROMPT
   and LOCK_MIN, and write CTRL.ARM. STATUS must then show ARMED set and
   ARM_REFUSED clear.

The tracker then stays armed for any number of STSs. A host reset alone
keeps the offset and the arming.

Register bits that the interface description does not list must be written
as 0. From release 1.4 this matters for STS_CFG: a write of all ones, which
reads back 0x7FFF on release 1.3, reads 0xFFFF on release 1.4 and sets
BAD_UNLOCKED. Firmware written for release 1.3 sees no change as long as it
writes bit 15 as 0.

ID reads the same on release 1.4 as on release 1.3, and no port changed, so
firmware tells the two apart by writing STS_CFG with BAD_UNLOCKED at 1 and
reading it back. Bit 15 reads 1 on release 1.4 and 0 on earlier releases.
The check fits into step 7, before STS_CFG is programmed with the value that
is to be used.

MAC
---

- ``sts_start`` is honoured only while the tracker is armed and idle. The MAC
  must not raise it again before ``cir_last`` of the previous STS, and may
  raise it in the cycle in which ``cir_last`` is taken.
- Polarity bytes may be sent from the cycle after ``sts_start`` and must stay
  ahead of the pulses that use them, as the interface description states.
  A byte offered from that cycle on is taken as the new STS's, so a byte of
  an earlier STS is not offered then.
- The CIR of an STS during which STATUS.CIR_BAD was set must be discarded.
  The host reads STATUS after ``cir_last``.
- From release 1.2, STATUS.LOCK_LOST tells that the loop lost lock during an
  STS. The host writes CTRL.CLEAR before ``sts_start`` and reads LOCK_LOST
  with CIR_BAD after ``cir_last``. Snapshots after a loss were combined with
  phase estimates out of lock, so the ranging software should treat such a
  CIR as degraded. The block sets CIR_BAD for it only with
  STS_CFG.BAD_UNLOCKED at 1.
- From release 1.4, STS_CFG bit 15 (BAD_UNLOCKED) lets CIR_BAD alone flag a
  CIR combined out of lock. With the bit at 1, CIR_BAD is also set by a loss
  of lock during the STS or its combining, and when combining starts with
  ``trk_lock`` low, which covers a loop that never locked. Firmware that
  discards a CIR on CIR_BAD alone should write the bit as 1 whenever it
  programs STS_CFG. At 0 the block behaves as release 1.3, and LOCK_LOST is
  the same either way.
- CHIP0 gives the lane word of chip 0, for the ranging timestamp.

Port budgets
------------

The block was closed to these budgets, which the constraints
(``constraints/havel_trk_func.sdc`` and ``havel_trk_shift.sdc``) state.
Input and output delays count from the mean clock arrival at the block's port
registers, as sign-off measures them, except the lane data, which count from
the lane clock pin. Every input is driven by an ``sg13g2_buf_4`` and every
output drives 10 fF. The derate is 5% early and late on cells and nets.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min and max (ns)
     - Output delay, min and max (ns)
   * - ``lane_i_data``
     - ``clk_lane_i``, at the pin
     - 1.5, 6.5128
     - 
   * - ``lane_q_data``
     - ``clk_lane_q``, at the pin
     - 1.5, 6.5128
     - 
   * - ``sts_start``, ``sts_valid``, ``sts_data``, ``cir_ready``
     - ``clk_core``
     - 0, 4.0
     - 
   * - ``sts_ready``, ``cir_valid``, ``cir_data``, ``cir_last``,
       ``trk_valid``, ``trk_ppm``, ``trk_lock``
     - ``clk_core``
     - 
     - 0, 3.6
   * - ``host_req``, ``host_we``, ``host_addr``, ``host_wdata``
     - ``clk_host``
     - 0, 17.0
     - 
   * - ``host_ack``, ``host_rdata``
     - ``clk_host``
     - 
     - 0, 17.0
   * - ``scan_in``, ``scan_out`` of chains 0 to 4, 5, 6 and 7
     - ``clk_core``, ``clk_lane_i``, ``clk_lane_q``, ``clk_host``
     - 0, 4.0 (no path, see below)
     - 0, 3.6
   * - ``rst_core_n``, ``rst_lane_i_n``, ``rst_lane_q_n``, ``rst_host_n``
     - none
     - at most 8.0128 to the synchronizer, no hold
     - 
   * - ``scan_en``, ``test_mode``
     - 
     - held at 0
     - 

Setup uncertainty is 0.24 ns on ``clk_core`` and the lane clocks and 0.9 ns
on ``clk_host``, and hold uncertainty 0.05 ns on all four. With ``scan_en``
low a scan input reaches only the deselected scan data pin of its chain's
first flop, so those paths are cut in this mode and timed in shift.

.. list-table:: Scan shift mode, all clocks at 40 ns
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min and max (ns)
     - Output delay, min and max (ns)
   * - ``rst_core_n``, ``sts_start``, ``sts_valid``, ``sts_data``,
       ``cir_ready``, ``scan_in[4:0]``
     - ``clk_core``
     - 0, 10.0
     - 
   * - ``sts_ready``, ``cir_valid``, ``cir_data``, ``cir_last``,
       ``trk_valid``, ``trk_ppm``, ``trk_lock``, ``scan_out[4:0]``
     - ``clk_core``
     - 
     - 0, 10.0
   * - ``rst_lane_i_n``, ``lane_i_data`` and ``scan_in[5]`` in,
       ``scan_out[5]`` out
     - ``clk_lane_i``
     - 0, 10.0
     - 0, 10.0
   * - ``rst_lane_q_n``, ``lane_q_data`` and ``scan_in[6]`` in,
       ``scan_out[6]`` out
     - ``clk_lane_q``
     - 0, 10.0
     - 0, 10.0
   * - ``rst_host_n``, ``host_req``, ``host_we``, ``host_addr``,
       ``host_wdata`` and ``scan_in[7]`` in, ``host_ack``, ``host_rdata``
       and ``scan_out[7]`` out
     - ``clk_host``
     - 0, 10.0
     - 0, 10.0
   * - ``scan_en``, ``test_mode``
     - 
     - held at 1
     - 

Uncertainty and derates are as in the functional mode. In shift the reset
pins are timed as data of their own domain, since ``test_mode`` gives each
of them every clear of its domain.

Keep-out
--------

The keep-out is a square of 409.185 um in the north-east corner of the block,
from (1554.975, 1227.555) um to the die corner at (1964.16, 1636.74) um. On
``havel_trk32`` it is a square of 453.600 um from (1723.68, 1360.80) um to
the die corner at (2177.28, 1814.40) um. It is a quarter of the die height
on a side in both. The block puts no cells, no signal
wires and no grid into it, and blocks Metal1 to TopMetal1 there in its own
layout.

The chip places the synthesizer's loop filter in the keep-out and may route
to it on any layer. The abstract leaves the keep-out free on every layer and
describes the block's L-shaped outline on the OVERLAP layer, so a placer that
reads that layer lets the filter overlap the block's bounding box. The
block's shapes can reach the keep-out's edges, so the chip must keep the
kit's spacing to them as to any block edge. The core clock pin lies about
30 um west of the keep-out, and the lane pins lie on the east side below it.

Power
-----

The block has one supply, VDD and VSS, and its supply pins are its TopMetal1
straps, listed with the pins above. Inside, Metal1 rails feed the cells,
Metal5 straps of 2.0 um at a pitch of 120.96 um run horizontally over the
rows, Metal5 straps at 30.24 um cross the SRAMs' Metal4 supply pins, and the
TopMetal1 straps run vertically from y = 22.46 um up to the top of the core,
or up to the keep-out where they lie beneath it. TopMetal2 belongs to the
chip.

The chip's TopMetal2 straps are expected to run horizontally at a pitch of
200 um on each rail, VDD at y = 50 + 200k um and VSS at y = 150 + 200k um
from the block's origin. They feed the block only where they land on its
TopMetal1 straps of the same net, which gives 190 feed points a rail on
``havel_trk`` and 240 on ``havel_trk32``.
``flow/6_3_power_sources.tcl`` writes those points into the sign-off
configuration, and sign-off feeds the grid there and nowhere else. Straps at
other offsets but the same pitch should give a similar drop. A wider pitch
was not analysed.

The specification gives the block 3% of the supply for its own static drop
on each rail, counted from those landing points. The chip's own drop down to
the landing points adds to it, so the chip's IR budget must leave that 3% to
the block.

.. Figures of the last whole sign-off run. Each later run replaces them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - static drop, worst rail
     - 3% of the supply
     - 0.136% (1.63 mV)
     - sign-off, r49
   * - power at the workload, typical corner
     - 40.0 mW (goal)
     - 39.12 mW
     - sign-off, r49

The workload is the ``workload`` run of the top-level testbench, 297.4 us
with an STS of four full segments at +50 ppm, which takes 11,635 nJ. By unit,
from sign-off's instance power (``scripts/power_breakdown.py``, run r49):

.. list-table::
   :header-rows: 1

   * - Unit
     - Power (mW)
     - Of which flops' clock pins
   * - correlator
     - 7.54
     - 3.05
   * - resampler
     - 7.54
     - 2.48
   * - rotator
     - 6.01
     - 2.04
   * - lanes I and Q, with their FIFOs
     - 5.03
     - 1.25
   * - lane reader
     - 1.45
     - 0.77
   * - snapshot and phase memories
     - 1.05
     - 0.27
   * - combiner, tracker, sequencer and registers
     - 1.97
     - 1.20
   * - tree shared by several units
     - 3.89
     - 
   * - port, repair and hold buffers outside the units, and the top's
       registers
     - 4.65
     - 1.39

Each unit's row includes its own gates and the tree cells that clock only
its registers. The clock network as a whole (1,427 tree cells and 187 clock
gates) draws 7.63 mW.

The derivative ``havel_trk32`` has a goal of at most 43.0 mW at the same
workload run (305.6 us at 32 taps). Its release 2.3 layout reads 41.37 mW
(sign-off, r49), by unit from sign-off's instance power:

.. list-table::
   :header-rows: 1

   * - Unit
     - Power (mW)
     - Of which flops' clock pins
   * - correlator
     - 9.10
     - 3.57
   * - resampler
     - 7.50
     - 2.47
   * - rotator
     - 6.16
     - 2.03
   * - lanes I and Q, with their FIFOs
     - 5.00
     - 1.24
   * - lane reader
     - 1.42
     - 0.77
   * - snapshot and phase memories
     - 1.47
     - 0.34
   * - combiner, tracker, sequencer and registers
     - 2.23
     - 1.25
   * - tree shared by several units
     - 4.05
     - 
   * - port, repair and hold buffers outside the units, and the top's
       registers
     - 4.46
     - 1.53

Scan test
---------

Every flop is a scan flop (``sg13g2_sdfrbpq_1`` or
``_2``), and the chains are stitched by location after the first global
placement. Each chain stays within one clock domain, starts with its
falling-edge flops and never ends on a synchronizer's first stage. The clock
gates (``sg13g2_slgcp_1``) take ``scan_en`` as their test enable, so every
gated clock runs during shift. The SRAM launch gates stand on the inverted
core clock, so in shift their flops still take each bit at the falling edge
and lead the core chains, as in release 1.0.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops (falling-edge), ``havel_trk``
     - Flops (falling-edge), ``havel_trk32``
     - Ports
   * - 0
     - ``clk_core``
     - 1,042 (96)
     - 1,209 (127)
     - ``scan_in[0]``, ``scan_out[0]``
   * - 1
     - ``clk_core``
     - 1,043 (97)
     - 1,209 (127)
     - ``scan_in[1]``, ``scan_out[1]``
   * - 2
     - ``clk_core``
     - 1,043 (96)
     - 1,209 (127)
     - ``scan_in[2]``, ``scan_out[2]``
   * - 3
     - ``clk_core``
     - 1,043 (97)
     - 1,209 (127)
     - ``scan_in[3]``, ``scan_out[3]``
   * - 4
     - ``clk_core``
     - 1,044 (97)
     - 1,209 (127)
     - ``scan_in[4]``, ``scan_out[4]``
   * - 5
     - ``clk_lane_i``
     - 443 (0)
     - 443 (0)
     - ``scan_in[5]``, ``scan_out[5]``
   * - 6
     - ``clk_lane_q``
     - 443 (0)
     - 443 (0)
     - ``scan_in[6]``, ``scan_out[6]``
   * - 7
     - ``clk_host``
     - 76 (0)
     - 76 (0)
     - ``scan_in[7]``, ``scan_out[7]``

The lengths come from the stitching reports of the placed designs
(``2_3_stitch.rpt``, run r49), spare flops included. The longest
chain needs 1,044 shift cycles on ``havel_trk`` (41.8 us at 25 MHz) and 1,209
on ``havel_trk32`` (48.4 us).

- In the functional mode ``test_mode`` and ``scan_en`` must both be held
  low.
- To shift, the tester holds ``test_mode`` and ``scan_en`` high and clocks
  all four domains at 40 ns from their pins. ``test_mode`` drives every
  clear straight from its domain's reset pin, bypassing the synchronizers and
  the cross-domain clears, so the tester controls every reset.
- To capture, the tester keeps ``test_mode`` high and drops ``scan_en``.
  Capture is not a timed mode of the block (see below).

Hand-off views
--------------

``make route-views`` builds every view from the final database into
``build/<cell>/route/views``, checks them and writes ``MANIFEST.txt`` there, which
gives each file, the flow stage that made it, its size and its sha256. Views
are built, not committed. Each rule depends on a stamp of its inputs'
content, so a view is made again only when an input changes.

Release 1.5 is a new layout with the pins, pin order and outline of
releases 1.1 to 1.4, so a chip floorplan made for them takes it unchanged.
Its timing models and SPEF are new, and the chip's timing must read them.
The derivative's views are its own, with the cell name ``havel_trk32`` in
every file.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is made
     - What it leaves out
   * - layout
     - ``final.gds``
     - the final DEF streamed with the platform's layer map, with the kit's
       drawn cells and SRAMs in place of their LEF views
     - density fill and any seal ring
   * - abstract
     - ``havel_trk.lef``
     - the router's abstract of the final database, with every pin as
       routed and its antenna areas. Its obstruction is replaced by the die
       less the keep-out on Metal1 to TopMetal1, and the same outline goes
       on OVERLAP.
     - the block's inner shapes, which the obstruction covers whole
   * - timing
     - ``havel_trk_slow_1p08V_125C.lib``, ``_typ_1p20V_25C``,
       ``_fast_1p32V_m40C``
     - an extracted timing model a corner, each in a session with that
       corner's libraries and parasitics alone, from the functional
       constraints less their ``set_driving_cell`` lines
     - the shift mode, clock uncertainty, power, and the port budgets
   * - netlist
     - ``final.v``, ``final_pg.v``
     - the scan-inserted netlist as routed, the second with supply pins
     - fill cells
   * - parasitics
     - ``havel_trk_slow_1p08V_125C.spef``, ``_typ_1p20V_25C``,
       ``_fast_1p32V_m40C``
     - the final extraction, scaled for slow and fast as below
     - a calibrated slow or fast rule set, which the kit lacks
   * - constraints
     - ``havel_trk_func_slow_1p08V_125C.sdc`` and the same for ``typ`` and
       ``fast`` and for ``shift``
     - each mode's constraints as timed after the tree, a file and a session
       for each corner with that corner's libraries and parasitics alone,
       flattened to the netlist's pins
     - nothing, but they name the block's registers as reference pins, so
       they serve only with its netlist

The kit has one calibrated extraction rule set, the nominal one, which the
flow platform also ships and the final stage extracts with. Its minimum and
maximum rule sets, made with open tools, put the total wire capacitance of
the r05 layout at 0.888 and 1.114 times their own nominal set, and the total
resistance at 0.886 and 1.114 times. The slow parasitics are therefore the
nominal ones with every resistance and capacitance times 1.11, and the fast
ones times 0.89, as the routed stages of the flow also time them. The typical file is the nominal extraction itself.

The timing models hold setup and hold arcs at every timed input,
clock-to-output arcs at every output, the insertion, minimum period and pulse
width of each clock, and a single setup arc on each reset pin, which stands
for the bound on its assertion. ``scan_en``, ``test_mode``, the scan inputs
and ``host_wdata[31:24]``, which no register stores, have no arcs. The models
are the block as built, not its budgets. At the lane pins they ask for data
stable from 0.31 to 0.58 ns after the rising edge on lane I and from 0.26 to
0.51 ns on lane Q, at the slow corner with sharp edges (views of the r08
layout, not read again for r12), well inside the 1.5 ns either side that the
ADC gives. The timing
tool leaves out path exceptions with ``-through`` or ``-to``, which here are
the bounds on the crossings inside the block, so the models are at worst
tighter than the block.

``scripts/check_views.py`` holds the abstract to the final DEF, shape for
shape on every pin, with the supply pins on TopMetal1 alone and the
obstruction exactly the die less the keep-out. It checks that each Liberty
file has every signal pin with its direction and the arcs listed above
against the right clock, and that every clock-to-output and clock insertion
falls from slow through typical to fast.

Each port budget counts from the register nearest the mean clock arrival,
and that register differs between corners. A chip's timing run must
therefore read the constraints of the corner it times. One file for all
corners, written with both corners loaded, named a register chosen over both
and read 9.5 ps more shift setup at the slow corner than the block's own
timing (derivative, r33).

``make views-readback`` reads each mode's constraints back from the views
alone: in one session a corner, the final netlist, the kit's Liberty of that
corner, the corner's SPEF and that corner's SDC of the mode, with propagated
clocks. The slack it finds is held to the final stage's worst-path reports,
each timed with one corner loaded as sign-off times it: functional setup
and hold at both corners, shift setup at the slow and shift hold at the fast
corner, within 4 ps at the slow corner and 8 ps at the fast one. The check
fails on a clock period cut by 0.5 ns and on the fast parasitics read as the
slow view. It runs in ``make signoff``.

Spare cells
-----------

``havel_trk`` holds 275 spare islands for metal-only changes, on a diamond grid
of 70 um over every region with logic and its pins (``havel_trk32`` 305, on a
grid of 75 um). Each island has one two-input NAND,
NOR, AND and OR (drive 2), an ``a21oi_2``, an ``xor2_1``, a ``mux2_1``, an
``inv_4``, a ``buf_2``, a ``buf_8`` and a core scan flop
(``sg13g2_sdfrbpq_1``), with three low and one high tie cell. No island
stands in the keep-out, a macro halo or the 30 um in front of a spine pin
edge. Every register or logic gate has a spare of each kind within the
plan's reach of 92 to 175 um by kind (spare report, r49).

- Cells are named ``spare_<island>_<kind><n>``, with the island as its grid
  column and row (``spare_c13r20_nand0``) and the kinds ``nand``, ``nor``,
  ``and``, ``or``, ``aoi``, ``xor``, ``mux``, ``inv``, ``buf``, ``bufx``,
  ``flop``, ``tielo`` and ``tiehi``. The spare map is
  ``build/havel_trk/route/reports/spares.rpt`` (``make spare-report``), which lists
  each island with its box, each spare flop with its clock leaf, chain and
  position, and the global route's usage round each island.
- Gate inputs are tied low through the island's tie cells and gate outputs
  float, so every spare gate is static. The spare flop has its data input
  tied low, its clear tied high, its clock on a leaf of the core tree and
  its scan input and output on a core chain.
- Every spare is held (``dont_touch``) and fixed in place. A change takes a
  gate's inputs off the tie net and onto the nets it needs, and drives the
  net of its choice from the gate's output. A spare flop needs only its data
  input and its output, which already drives the next link of its chain, so
  the tree's leaves and the chains' order stay.
- A change keeps every cell where it is, fill included, and touches only
  metal and vias. ``eco/metal_only.tcl`` makes one from a list of pin
  moves and routes the touched nets incrementally, with antenna repair by
  jumpers only. Its make rules (``eco/metal.mk``) run at release 2.1's
  commit ``3718587``, where run r45 made a trial change on the derivative
  and signed it off with the base layers frozen.
- The reach in the plan assumes a change on the tightest half-cycle paths
  into the SRAM wrappers. The core reset's recovery into the wrappers
  (+0.180 ns in release 1.2) and the data launch into them have too little
  slack for any spare, and a change there needs time made for it first.

Not checked at block level
--------------------------

- The chip's TopMetal2 straps themselves. The drop figure holds only for
  feed points as described under Power.
- Density after the chip's fill, since the block's GDS holds none.
- Capture cycles of scan test. Only the functional and shift modes are
  timed, and capture across clock domains must be masked by the tester.
- Crosstalk. The parasitics carry the couplings, but timing counts them to
  ground.
- Dynamic drop, and current density in the grid.
- Reset pulses shorter than those of the testbench.
- The slow and fast parasitics against a calibrated extraction at those
  corners.
- The timing models against flat timing of a chip.
- Layer density, which sign-off's DRC run left out.
