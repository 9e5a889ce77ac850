Integration notes
=================

Havel-TRK is hardened as one flat block and delivered with GDS, LEF, Liberty
for each corner, the scan-inserted netlist, SPEF and the constraints of both
modes. These notes list what the chip must provide and how the block is
brought up.

Clocks and resets
-----------------

- ``clk_core`` comes from the synthesizer divided by 4 and enters at the north
  edge, in the slot west of the keep-out. The chip's loop filter sits in the
  keep-out, so no chip-level wire may enter it either.
- ``clk_lane_i`` and ``clk_lane_q`` are forwarded by the sub-ADCs with their
  data, which must be launched on the falling edge and valid 1.5 ns either
  side of each rising edge at the block's pins.
- ``clk_host`` is the host MCU's 32 MHz clock.
- The four resets may be asserted at any time and in any order. Each is
  released through a synchronizer of its own domain inside the block.

Bring-up
--------

After any lane or core reset the pairing of I and Q words is unknown, since
the FIFOs start at unrelated lane edges. The host sets it as follows:

1. Put both sub-ADCs into their ramp test pattern, so that consecutive words
   carry consecutive counts.
2. Wait at least 32 core cycles, then write CTRL.CAPTURE.
3. Read LANE_I_WORD and LANE_Q_WORD. The Q count less the I count, in
   words, is the pairing error ``e``.
4. Write ``Q_OFFSET - e`` to Q_OFFSET. The result must lie between -1 and
   +1; otherwise reset both lanes together and start again.
5. Capture and read once more to confirm that the words now carry equal
   counts, then return the ADCs to normal data.
6. Program STS_CFG, CHANNEL, LOOP_GAIN, PPM_INIT, PROMPT and LOCK_MIN, and
   write CTRL.ARM. Read STATUS: ARMED must be set and ARM_REFUSED clear.

The tracker then stays armed for any number of STSs. A lane reset disarms
it, and the procedure must be repeated from step 1.

MAC
---

- ``sts_start`` is honoured only while the tracker is armed and idle. The MAC
  must not raise it again before ``cir_last`` of the previous STS.
- Polarity bytes may be sent from the cycle after ``sts_start`` and must stay
  ahead of the pulses that use them (see the interface description).
- The CIR of an STS during which STATUS.CIR_BAD was set must be discarded.
  The host reads STATUS after ``cir_last``.
- CHIP0 gives the lane word of chip 0, for the ranging timestamp.

Power
-----

The block's supply pins are its TopMetal1 straps, vertical, on VDD and VSS.
TopMetal2 belongs to the chip. The chip's TopMetal2 straps are expected
horizontal at a pitch of 200 um on each rail, VDD at y = 50 + 200k um and VSS
at y = 150 + 200k um from the block's origin, and sign-off feeds the grid
only where those straps land on the block's TopMetal1 straps (190 points a
rail). The
block's own static drop must stay within 3% of the supply, as the
specification demands; the chip's share of the drop adds to it.

Test
----

Scan test uses eight chains, stitched after placement: chains 0 to 4 in the
core domain, 5 in lane I, 6 in lane Q and 7 in the host domain. Shift runs at
40 ns on all four clocks with ``scan_en`` and ``test_mode`` high. With
``test_mode`` high every clear follows its own reset pin.
