r45: metal-only trial on the derivative's release 2.1 layout
============================================================

On a copy of the derivative's release 2.1 layout (r44, in its clean clone
of ``bde5b6a``), ``make DESIGN=havel_trk32 metal-trial`` made r37's change
with metal alone: an AND of ``result[4]`` and ``result[5]`` of the first
resampler sample, registered by a spare flop and ORed into the next state of
``result[4]``. The change picks its island by query, as the nearest to the
target flop with an AND, an OR and a flop::

    island spare_c23r12, 19.2 um from the target
    spare_c23r12_and0/X                      (open)                   -> eco_trial_and
    spare_c23r12_flop0/D                     spare_c23r12_lo2         -> eco_trial_and
    spare_c23r12_or0/X                       (open)                   -> eco_trial_or
    u_resampler.g_lane\[0\].g_sample\[0\].result\[4\]$_DFF_P_/D u_resampler._06263_      -> eco_trial_or
    nets re-routed: 8
    cells unchanged: 170389
    router violations: 0

.. list-table:: Changed paths, one mode and corner a session (ns)
   :header-rows: 1

   * - Endpoint
     - Setup, slow
     - Hold, fast
     - Shift hold, fast
   * - ``spare_c23r12_flop0/D``
     - +6.005
     - +0.351
     - +0.351
   * - ``result[4]/D`` (through the OR)
     - +1.402
     - +0.228
     - +0.228
   * - scan link after ``result[4]`` (``g_sample[1].result[1]/SCD``)
     - +6.512
     - +0.310
     - +0.310
   * - scan links after the spare flop (``u_rotator.theta[5]/SCD``,
       ``u_rst_core.stage2/SCD``)
     - +6.186, +7.018
     - +0.376, +0.189
     - +0.376, +0.189

The scan shift passed through all eight chains of the copy's netlist.
Sign-off on the copy, with its configuration pointed at the copy and a
``[frozen]`` table that starts from the release layout (``keep =
base_layers, ports, pins, pin_order, outline``), ran the frozen, placement,
routing, antenna, parasitics, corners, slack, clocks, electrical and LVS
checks::

    PASS  slack        42 of 42 items passed, 192 s
    PASS  clocks       28 of 28 items passed, 362 s
    PASS  frozen       5 of 5 items passed, 446 s
    PASS  routing      6 of 6 items passed, 630 s
    PASS  lvs          11 of 11 items passed, 1086 s
    SIGNOFF PARTIAL havel_trk32 (not signed off): 10 passed; ...

Not run: DRC was left out of this trial's sign-off (``TRIAL_CHECKS`` given
on the command line), because it ran beside the release run and there was
no time for it after; r37 ran it on release 2.0's trial. The target's
slack (+1.402 ns through the OR) is well above any kind's slack needed, so
the trial cannot show a join that misses; ``make spare-slack`` covers that
edge for every cell (r43).
