r47: release 2.2 layouts of both products and their recording sign-offs
=======================================================================

Release 2.2 mends three faults in the RTL that both products share, so both
were laid out again from the mended RTL with the flow of release 2.1 and
signed off with ``--record``. No earlier ECO or metal-only change was
carried over. The three mends are ``37252f6`` (lane reader), ``a9dbe82``
(correlator) and ``cedb155`` (register block), each with the test of
``cb0fd77`` that failed before it.

Tests before and after the mends
--------------------------------

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of release 2.1
     - Mended RTL
   * - ``overflow_pair`` (bench, ``tb/run.sh``), 24 and 32 taps
     - FAIL: ``after overflow 0 the captured counts differ: I 1966, Q
       1965``, then 30 CIR and update errors on the model STS with
       CIR_BAD clear
     - pass, four overflows keep the pairing, model STS exact
   * - ``late_byte`` (bench, ``tb/run.sh``), 24 and 32 taps
     - FAIL: ``byte 31, offered from the edge that starts t(272), not
       taken by cir_last``, then ``byte 31 of the late STS taken at the
       edge that starts t0 + 4`` and the next STS's CIR wrong
     - pass in all three rounds (byte 31 first offered 24, 40 and 60
       edges late)
   * - reset-skew cases of the register unit bench, 24 and 32 taps
     - FAIL: 20 errors, such as ``PPM_INIT read over a skewed core reset
       at core edge 0: read 00000000, expected 00c3a55a`` and ``LOCK_MIN
       read 00007e81, expected 00000100``
     - pass
   * - the twelve sign-off runs and every unit bench
     - pass
     - pass

Sign-off's mutant draws on the mended RTL keep
the survivors of release 2.1, renumbered (verification notes).

Layouts
-------

The RTL change moved about 250 cells in synthesis (39,784 to 40,040 at 24
taps), and both floorplans, whose zero overflow had almost no margin,
needed a setting each before global routing was clean.

.. list-table::
   :header-rows: 1

   * - Product, layout
     - Global-route overflow
     - Flow's final slack, slow setup / fast hold (ns)
     - Outcome
   * - ``havel_trk32``, release 2.1 settings
     - 1 track on 1 edge, in the lane at the spine's south edge
     - not routed
     - lane one gcell wider (``e7aab7a``)
   * - ``havel_trk32``, lane 67.2 um
     - 0
     - +0.105 / +0.077
     - released
   * - ``havel_trk``, release 2.1 settings, on a draft of the register
       block's mend with a redundant term in the host handshake
     - 1,806 tracks on 1,188 edges, in the west corridor and at the
       spine's east end
     - not routed
     - draft replaced before the mends were committed
   * - ``havel_trk``, release 2.1 settings
     - 0
     - +0.119 / +0.096
     - spare report failed: ``nearest mux spare to
       u_regs.host_rdata[25]$_DFFE_PN0P_ is spare_c26r00_mux0, 92.0 um
       away, over the 92.0 um allowed``
   * - ``havel_trk``, pins covered by the islands
     - 2 tracks on 2 edges, above the spine's north-east pin edge
     - not routed
     - east corners of the spine kept free of cells
   * - ``havel_trk``, pins covered and corners kept free (``4548b39``)
     - 0
     - +0.025 / +0.085
     - released, spare report PASS

The register of ``host_rdata[25]`` lay within its island's reach at global
placement and moved 16.3 um towards its pin in the repair after the tree,
which ended 0.0x um past the mux spare's reach of 92 um. The 24-tap
islands now also cover the pins as if they were cells (270 islands against
265). The flow's worst 24-tap path is the core reset's recovery into the
phase macro's falling-edge enable flop (+0.02 ns), as in earlier releases.

A second build of the derivative after the spare stage gained its option
gave the same final DEF (sha256 ``e70cc18f27946b7d...``).

Recording sign-offs
-------------------

``make DESIGN=havel_trk32 signoff-record`` (41 minutes, while the 24-tap block's own checks ran beside it)::

    PASS  drc          3 of 3 items passed, 1835 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... synth_cells=43503 ... power_mw=41.724 period_ns=8.0128 setup_slack_ns=0.23801 hold_slack_ns=0.10039 ...
    SIGNOFF PASS havel_trk32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make DESIGN=havel_trk signoff-record`` on the 24-tap layout then (35
minutes)::

    PASS  drc          3 of 3 items passed, 1442 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... synth_cells=40009 ... power_mw=39.217 period_ns=8.0128 setup_slack_ns=0.11381 hold_slack_ns=0.062872 ...
    SIGNOFF PASS havel_trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Both wrote their figures into ``runs/signoff.csv`` (``84f06bd``).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``havel_trk``, release 1.5's layout (r38)
     - ``havel_trk``, release 2.2 (r47)
     - ``havel_trk32``, release 2.1 (r44)
     - ``havel_trk32``, release 2.2 (r47)
   * - power at the workload (mW; goals 40.0 and 43.0)
     - 39.25
     - 39.22
     - 40.73
     - 41.72
   * - setup and recovery, worst (ns)
     - +0.040 (recovery)
     - +0.114 (recovery into the phase macro's enable flop)
     - +0.207
     - +0.238 (macro 3's read data into its capture flop)
   * - functional hold, fast (ns)
     - 
     - +0.114
     - +0.109
     - +0.104
   * - shift hold, fast (ns)
     - +0.071
     - +0.063 (``scan_in[7]`` into the host chain)
     - +0.092
     - +0.100
   * - static IR drop, worst rail
     - 0.131%
     - 0.145%
     - 0.136%
     - 0.168%
   * - sign-off's clock latency, skew, port skew, slew
     - 1.603 ns, 0.207 ns, 0.136 ns, 110 ps
     - 1.614 ns, 0.252 ns, 0.138 ns, 107 ps
     - 1.574 ns, 0.309 ns, 0.201 ns, 114 ps
     - 1.623 ns, 0.282 ns, 0.178 ns, 109 ps
   * - synthesized cells, logic cells, placed cells
     - 39,784, 38,456
     - 40,009, 38,530, 51,120
     - 43,070, 41,216, 56,404
     - 43,503, 41,405, 56,812
   * - cell area (um2)
     - 832,329
     - 834,103
     - 924,968
     - 934,948
   * - coverage, lines and branches
     - 99.5%, 99.1%
     - 99.5%, 99.1%
     - 99.5%, 99.1%
     - 99.5%, 99.1%
   * - mutants caught, all and control
     - 28/30, 18/20
     - 28/30, 18/20
     - 28/30, 17/20
     - 28/30, 17/20
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean

The derivative's power rose by 0.99 mW, of which 0.91 mW in the clock tree
(8.35 against 7.44 mW, 1,594 tree cells) and 0.17 mW in the clock gates
(0.78 against 0.61 mW), with the other classes within 0.1 mW. The layout
holds the floorplan of release 2.1, so the tree alone changed, and the goal
of 43.0 mW keeps 1.28 mW.

Not run
-------

- ``make spare-slack`` and ``make flow-power`` were not run on the new
  layouts, so the spare slack figures of r43 and the flow's power of r41
  are those of release 2.1's derivative layout.
- The metal-only trial was not repeated. Its scripts stay in ``eco/`` and
  run at ``3718587`` on release 2.1's derivative layout.
