r06: whole sign-off on the ECO layout
=====================================

The layout of r05 after its ECO stage (flow at ``6aa0414``, GDS built at
10:32) had passed only the electrical, slack, routing, antenna, structure
and equivalence checks. A whole sign-off run was made on it with the
configuration at ``a0b614d``, which adds the die-area goal of the locked
limits. It ended::

    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS havel_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run was not made from a clean checkout, and the flow has changed since
(core clock bands, routing stamps), so it does not close the block. It
shows that the ECO's 66 buffers and 4 resizes left DRC and LVS clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (before the ECO)
     - r06 (ECO layout)
   * - setup, slow, func
     - +0.283 ns
     - +0.283 ns
   * - hold, fast, shift
     - +0.099 ns
     - +0.099 ns
   * - largest flop load, slow
     - 358 fF (over 300)
     - under 300 fF
   * - DRC markers
     - 0
     - 0
   * - IR drop VDD, VSS
     - 0.15%
     - 0.13%, 0.15% (1.57, 1.83 mV)
   * - power at the workload
     - 45.6 mW
     - 45.59 mW
   * - sign-off's clock_skew_ns
     - 0.68 ns
     - 0.677 ns

Sign-off's clock check judges the skew of the registers at the ports
(0.089 ns on the core at the slow corner, limit 0.5 ns) and the clock slew.
Its ``clock_skew_ns`` over all registers is a figure without a bar, and it
still reads 0.677 ns here, since this layout keeps the tree that spans the
spine.
