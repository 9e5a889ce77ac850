r11: clock gates on quiet and idle registers
============================================

On the r10 layout the breakdown (``runs/r10_power.txt``) still gave 13.6 mW
to the flops' clock pins. Three groups drew most of what a gate could save:

- The tap accumulators of the correlator, 768 flops behind six gates that
  opened in 88% of cycles, whenever an STS ran. A tap group adds a chip only
  in a cycle with a weight for the group, which at the workload's spacing of
  8 chips is every other cycle. With their subtrees the six gates drew
  5.15 mW.
- The address and data launch flops of the SRAM wrappers, 456 flops on the
  ungated inverted clock, which took an unchanged word in every cycle and
  changed in about 1% of cycles (3.47 mW for both memories with their
  subtrees).
- The polarity buffer, 64 flops with a load enable on the free clock, which
  changed in 0.4% of cycles (0.26 mW).

Each gate is net of its own power: a gate copy draws about 8 uW, and the
largest saving needs only a narrower enable on the six gates that exist.
The lane FIFOs, synchronizers and pointers were left alone. After these
changes the breakdown still lists 409 quiet flops on free clocks in 125
groups (1.64 mW in their clock pins), among them the rotator's step register
(32 flops), the lane words captured for bring-up (48) and many counters and
flags of under 16 flops. They are open for a later release. The resampler and
rotator run in 88% of cycles and feed the correlator every cycle of an STS,
so no gate stops them.

The RTL changes:

- Each accumulator gate opens when its group has a weight during an STS, or
  at the sub-block end, where the sums restart (``8721d41``).
- The polarity buffer's write enable becomes its gate (``8721d41``).
- Each wrapper clocks its address and data launch flops through a gate on
  the inverted clock, enabled by its own read or write request. The latch of
  a gate on the inverted clock is open in the high phase, so it takes the
  request in the same half cycle as the flops take their inputs, and the
  gate opens at the falling edge (``9373dea``).

The first tree stage of the new RTL stopped on four core clock nets across
the spine's middle (the largest spanned 575 um): the launch gates stand
behind the wrappers' inverter, the tree stage copied only the gates and
inverters on the port's net, and some launch flops of a spine macro are
placed in the other band. The stage now copies the gates behind the port's
inverters first, per band and patch, and then the inverters, whose sinks
then include the gate copies (``bc15e08``). No core clock net spans the
spine.

A layout with the accumulator change alone overflowed by 1,226 tracks on
739 gcell edges in global routing, round the spine's north-east pin edge,
since the new synthesis placed differently. That layout was not routed, so
the accumulator change was not measured on its own. The layout with all
three changes routed with no overflow, and its breakdown
(``runs/r11_power.txt``) gives the saving of each group.

.. list-table::
   :header-rows: 1

   * - Group (gates, subtrees and flops)
     - r10 (mW)
     - r11 (mW)
     - Saving (mW)
   * - tap accumulators, six gates
     - 5.147
     - 3.152
     - 2.00
   * - snapshot and phase memories, whole units
     - 3.469
     - 0.987
     - 2.48
   * - polarity buffer
     - 0.261
     - 0.024
     - 0.24
   * - rest of the block (new placement and repair)
     - 
     - 
     - -0.44
   * - sign-off power, ``--only power``
     - 41.326
     - 37.046
     - 4.28

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (release 1.0)
     - r11
   * - clock gates, with copies
     - 153
     - 179
   * - accumulator gate enable duty
     - 0.883
     - 0.441 to 0.448
   * - launch gate enable duty, snapshot / phase
     - none
     - 0.028 / 0.090
   * - gate lead, slow / fast (ns), own report
     - 0.675 / 0.289
     - 0.734 / 0.303
   * - core insertion, slow / fast (ns), own report
     - 1.868 / 0.836
     - 1.797 / 0.808
   * - core skew, slow / fast (ns), own report
     - 0.210 / 0.109
     - 0.227 / 0.119
   * - setup WNS, slow, maximum RC (ns), flow
     - +0.154
     - +0.108
   * - hold WNS, fast, functional / shift (ns), flow
     - +0.101 / +0.060
     - +0.097 / +0.097
   * - global-route overflow
     - 0
     - 0

Sign-off's bench, coverage and mutant checks were run after each RTL change.
After the correlator's (``8721d41``) they caught 28 of 30 and 18 of 20 mutants
with the survivors of 1.0 (22, 30, 105 and 107). After the wrappers'
(``9373dea``) they caught 27 of 30 and 18 of 20, and the survivors are 5, 8,
22, 105 and 107. The draw moved with the wrappers' new lines: mutant 8 lies in
one of them, and the mutant now numbered 30 is caught. Mutant 8, the phase
wrapper's launch gate held open, is caught by a new idle-pin check of the
memories' unit bench, and mutant 5, the read select without reset, which
sign-off had proved equivalent on the RTL of 1.0 but left undecided here, is proved
by ``make mutant-proofs`` (``doc/verification_notes.rst``). The worst setup
path at the slow corner lost 0.046 ns by the flow's timing. The whole sign-off
of this layout is r12.
