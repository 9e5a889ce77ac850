r19: whole sign-off of the spare layout, recorded
=================================================

This run was made on the layout of r18 (final DEF MD5
``72ed91e173dfaa369fc9121bf32825ec``), built from ``0cb891d`` with the
spare stage's settings as committed. ``signoff run signoff/havel_trk.toml
-j 12 --record`` ran every check and wrote ``runs/signoff.csv`` in 56
minutes::

    PASS  equiv        6 of 6 items passed, 176 s
    PASS  slack        42 of 42 items passed, 244 s
    PASS  clocks       28 of 28 items passed, 379 s
    PASS  power        6 of 6 items passed, 598 s
    PASS  mutants      2 of 2 items passed, 699 s
    PASS  rtl          7 of 7 items passed, 776 s
    PASS  lvs          11 of 11 items passed, 1044 s
    PASS  drc          3 of 3 items passed, 3379 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS havel_trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC took 56 minutes against 19 for release 1.2, most of it in two of the
deck's extra rule sets, which ran on one core each. The release run r22
checked the same GDS in 18 minutes.

.. list-table:: Against release 1.2 (sign-off, r15 and r19)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 (r19)
     - Cause
   * - setup and recovery, worst
     - +0.180 ns, core reset recovery into the south row's wrappers
     - +0.225 ns, snapshot read select to ``u_combiner.high_q[12]``
     - the reset now reaches the wrappers with 0.829 ns; the read select
       round the spine is the worst path, as in release 1.0
   * - hold, worst
     - +0.105 ns, shift, fast
     - +0.103 ns, shift, fast, ``scan_in[7]`` to ``u_rst_host.stage1``
     - the host chain's input link, repaired to the same margin
   * - power at the workload
     - 37.05 mW
     - 39.05 mW
     - see below
   * - clock latency, skew, port skew (functional, slow)
     - 1.574, 0.213, 0.074 ns
     - 1.611, 0.197, 0.063 ns
     - 258 more sinks on the core tree
   * - clock pin slew, typical
     - 104 ps
     - 106 ps
     -
   * - static IR drop, worst rail
     - 0.153%
     - 0.148%
     -
   * - cell area
     - 772,934 um2
     - 828,324 um2
     - spares and ties 58,514 um2, repair cells 3,100 um2 less
   * - coverage, mutants
     - 99.5%, 99.1%; 28 of 30, 18 of 20
     - the same
     - same RTL and bench

Power by class from sign-off's instance power (``make power-breakdown``)
against the release 1.1 breakdown of ``runs/r11_power.txt``, whose layout
release 1.2 kept:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1 and 1.2 (mW)
     - 1.3 (mW)
     - Change
   * - flop clock pins
     - 10.553
     - 12.244
     - +1.69: the 258 spare flops' clock pins take 1.28 (19.9 fJ a
       transition), and 64 more flops are at drive 2 (358 against 294)
   * - clock tree
     - 6.471
     - 7.449
     - +0.98: the shared tree reaches the islands beside the spine and in
       the corridors, where no flop stood before (4.06 against 2.67 mW);
       102 more ``buf_4``
   * - flop data, gates, logic, macros
     - 16.911
     - 16.559
     - -0.35
   * - outside the units' clocks
     - 3.110
     - 2.795
     - -0.32
   * - total
     - 37.046
     - 39.047
     - +2.00, within the goal of 40.0 mW

The architecture estimated some 0.3 mW for the spare flops' clock pins, for
about a quarter of the flops that the derived reach needs. The RTL check
rests 312 of 19,567 compare points on random cycles (309 in release 1.2),
all in ``u_combiner.high_sum_i``. The trial change of r21 was made on a copy
of this layout.
