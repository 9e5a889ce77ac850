r37: metal-only trial on the derivative's spares
================================================

On a copy of the derivative's closure layout (r35, signed off by r36;
``build/havel_trk32/trial`` in a clone of ``df820bf``, not
released), ``make DESIGN=havel_trk32 metal-trial`` made the change of r21
with metal alone: an AND of ``result[4]`` and ``result[5]`` of the first
resampler sample, registered by a spare flop and ORed into the next state
of ``result[4]``. The change (``eco/trials/metal_1.tcl``) now picks its
island by query, as the nearest to the target flop with an AND, an OR and a
flop. It found ``spare_c20r17``, 33.7 um from the target::

    spare_c20r17_and0/A                      spare_c20r17_lo0         -> _0103_
    spare_c20r17_and0/B                      spare_c20r17_lo0         -> _0104_
    spare_c20r17_and0/X                      (open)                   -> eco_trial_and
    spare_c20r17_flop0/D                     spare_c20r17_lo2         -> eco_trial_and
    spare_c20r17_or0/A                       spare_c20r17_lo0         -> u_resampler._06263_
    spare_c20r17_or0/B                       spare_c20r17_lo0         -> spare_c20r17_flop0_scan_q
    u_resampler.g_lane\[0\].g_sample\[0\].result\[4\]$_DFF_P_/D u_resampler._06263_      -> eco_trial_or
    nets re-routed: 8
    cells unchanged: 171353
    router violations: 0

The changed paths, timed one mode and corner a session
(``eco/trial_paths.tcl``):

.. list-table:: Changed paths (ns)
   :header-rows: 1

   * - Endpoint
     - Setup, slow
     - Hold, fast
     - Shift hold, fast
   * - ``spare_c20r17_flop0/D``
     - +6.731
     - +0.225
     - +0.225
   * - ``result[4]/D`` (through the OR)
     - +1.417
     - +0.225
     - +0.225
   * - scan link after ``result[4]`` (``result[5]/SCD``)
     - +6.932
     - +0.167
     - +0.167
   * - scan link after the spare flop (``g_sample[3].result[5]/SCD``)
     - +6.939
     - +0.213
     - +0.213

The scan shift passed through all eight chains of the copy's netlist.
Sign-off on the copy, with its configuration's files pointed at the copy
and a ``[frozen]`` table that starts from the closure layout (``keep =
base_layers, ports, pins, pin_order, outline``), ran the frozen, placement,
routing, antenna, parasitics, corners, slack, clocks, electrical, LVS and
DRC checks (68 minutes)::

    PASS  slack        42 of 42 items passed, 186 s
    PASS  clocks       28 of 28 items passed, 373 s
    PASS  frozen       5 of 5 items passed, 586 s
    PASS  lvs          11 of 11 items passed, 1392 s
    PASS  drc          3 of 3 items passed, 4098 s
    SIGNOFF PARTIAL havel_trk32 (not signed off): 11 passed; not run: lock, design, bench, ...

Its frozen figures: 0 cells added, removed, resized or moved, fill
included, and 9 nets re-routed (the stage counts 8 nets that it touched;
sign-off counts the nets whose wires differ). Setup (+0.533 ns) and hold
(+0.099 ns) are the closure layout's, on the same paths, in both modes at
every corner.

The derivative's islands needed nothing more than the 24-tap block's did in
r21. The trial's first run showed that the copy's scan shift looked for the
24-tap top, which ``ffc7c75`` mended by passing the design's description.
The change is not in the RTL, so the equivalence, RTL, bench and power
checks were not run on the copy. One island in the upper band by the
resampler was tried; islands beside the spine's pin edges and in the tap
group strips were not.
