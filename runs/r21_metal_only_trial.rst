r21: metal-only trial on the spare layout
=========================================

On a copy of the r19 layout (``build/trial``, not released), ``make
metal-trial`` made one small real change from island ``c13r20`` in the upper
band, with metal alone (``eco/trials/metal_1.tcl``): the island's AND takes
the outputs of ``result[4]`` and ``result[5]`` of the first resampler
sample, the island's flop registers that AND, and the island's OR puts the
flop's output into the next state of ``result[4]`` beside its old logic.
``eco/metal_only.tcl`` moved nine pins, routed only the touched nets and
held every cell::

    spare_c13r20_and0/A                      spare_c13r20_lo0         -> _0104_
    spare_c13r20_and0/X                      (open)                   -> eco_trial_and
    spare_c13r20_flop0/D                     spare_c13r20_lo2         -> eco_trial_and
    spare_c13r20_or0/A                       spare_c13r20_lo0         -> u_resampler._06185_
    spare_c13r20_or0/B                       spare_c13r20_lo0         -> spare_c13r20_flop0_scan_q
    u_resampler.g_lane\[0\].g_sample\[0\].result\[4\]$_DFF_P_/D u_resampler._06185_      -> eco_trial_or
    nets re-routed: 8
    cells unchanged: 144997
    router violations: 0

No antenna needed a jumper. The flop kept its clock leaf
(``clknet_leaf_56_clk_core_north9619``) and its place in chain 4 (714 of 1,037), and its
output now drives the OR as well as the next link's scan input. The changed
paths, timed one mode and corner a session (``eco/trial_paths.tcl``):

.. list-table:: Changed paths (ns)
   :header-rows: 1

   * - Endpoint
     - Setup, slow
     - Hold, fast
     - Shift hold, fast
   * - ``spare_c13r20_flop0/D``
     - +6.774
     - +0.240
     - +0.240
   * - ``result[4]/D`` (through the OR)
     - +1.347
     - +0.231
     - +0.231
   * - scan link after the spare flop (``g_lane[1].g_sample[3].result[5]/SCD``)
     - +6.988
     - +0.199
     - +0.199

The scan shift passed through every chain of the copy's netlist. Sign-off
on the copy, with its configuration's files pointed at the copy and a
``[frozen]`` table starting from the release layout (``keep = base_layers,
ports, pins, pin_order, outline``), ran the frozen, placement, routing,
antenna, parasitics, corners, slack, clocks, electrical, LVS and DRC checks
(57 minutes)::

    PASS  frozen       5 of 5 items passed, 333 s
    PASS  slack        42 of 42 items passed, 144 s
    PASS  electrical   19 of 19 items passed, 141 s
    PASS  clocks       28 of 28 items passed, 278 s
    PASS  lvs          11 of 11 items passed, 998 s
    PASS  drc          3 of 3 items passed, 3373 s
    SIGNOFF PARTIAL havel_trk (not signed off): 11 passed; not run: lock, design, bench, ...

Its frozen figures: 0 cells added, removed, resized or moved, fill
included, and 8 nets re-routed. Setup (+0.225 ns) and hold (+0.103 ns) are
the release layout's, on the same paths, in both modes at every corner.

The islands needed nothing more: the tie nets kept their other loads, the
spare flop needed no new clock or scan wiring, and the router reached the
island's pins without moving a cell. The change is not in the RTL, so the
equivalence, RTL, bench and power checks were not run on the copy. Only one
island in a quiet region was tried; islands beside the spine's pin edges,
where the global route is busiest, were not.
