r14: first ECO layouts of release 1.2
=====================================

The ECO stage (``eco/1_patch.tcl``) ran on the release 1.1 database as
``make`` rebuilds it, after ``make frozen-base`` had held the rebuilt final
DEF to the release run's checksum. That check was seen to fail once: with one
comment line added before ``COMPONENTS`` in ``build/route/final.def`` it
printed::

    build/route/final.def: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    make: *** [eco/eco.mk:30: frozen-base] Error 1

Trial 1 (``297f9e2``)
---------------------

The first version of ``eco/cone.py`` paired the patched netlist's cone nets
with gates of the release synthesis by value and took each twin from the
layout under its synthesis name. The stage copied 17 gates, added the scan
flop, 3 repeaters from repair of the new nets and removed 8 gates of the old
bit 12 read multiplexer. It took 38 of the 98,680 fill cells out and routed
with no violation in 10 s.

- Sign-off's frozen check, first with the fill cells under ``except``::

      fail listed: 38 frozen.except names that match no change: FILLER_134_3693, ...
      figures: cells_added=21 cells_removed=8 cells_resized=0 cells_moved=0 nets_rerouted=167

  The placement comparison leaves fill out, so the fill names came off the
  list. The 8 removed gates and the new flop stay, and the check passed.
  The target on re-routed nets (at most 200) was set from this trial.
- Sign-off's equivalence check (layout checks alone, 757 s)::

      fail registers: 1 of 5885 registers' next states differ from the synthesised netlist: u_regs.read_hold[12]

  The release's repair had put an inverter (``rebuffer3743``) in front of
  ``u_regs._0493_``, so that gate's output is no longer the inverted
  ``sts_cfg_flip[12]`` of the synthesis netlist, although it kept its name.
  Nets are since paired with the layout's own netlist. ``eco/check_cones.py``,
  written then, compares every register's next state in the two netlists on
  random words, and on this layout it failed as it must::

      5885 registers compared on random words, 1 differ
      ERROR: u_regs.read_hold[12]$_DFF_P_: next state differs

Trial 2 (``5aed758``)
---------------------

Paired with the layout's netlist, the stage copied 14 gates, added the flop
and 4 repeaters, removed the same 8 gates and 29 fill cells. Every register
agreed on random words. The new paths (``build/eco/route/reports/2_timing.rpt``)
had ample slack in both modes::

    func  slow u_regs.lock_lost$_DFF_PN0_/D                  setup     4.54  hold    0.926
    func  fast u_regs.lock_lost$_DFF_PN0_/D                  setup    6.745  hold    0.329
    func  slow u_regs.read_hold[12]$_DFF_P_/D                setup    0.808  hold    2.604
    shift fast u_regs.lock_lost$_DFF_PN0_/SCD                setup   39.437  hold    0.205
    shift fast u_regs.fifo_err$_DFF_PN0_/SCD                 setup   39.378  hold    0.252

The repeaters buffer address decode nets of the read multiplexer, which the
new gates pushed past the fanout limit. The 4-input gate of the set term
was placed in the east corridor beside the spine, between the tracker's
lock registers (y = 552 to 658 um) and the new flop (1707, 1032 um), so its
output runs about 160 um and needs no repeater.

The router also re-routed neighbours, so the clock report and the lane
capture report were made again on the ECO layout:

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Release 1.1
     - ECO layout
   * - core sinks
     - 4,923
     - 4,924
   * - core insertion, latest
     - 1.797 ns
     - 1.797 ns
   * - core skew, own report
     - 0.227 ns
     - 0.227 ns
   * - lane Q tree insertion and skew, own report
     - 1.144, 0.074 ns
     - 1.146, 0.075 ns
   * - lane Q capture insertion and spread
     - 1.067, 0.004 ns
     - 1.069, 0.004 ns
   * - lane I, Q capture margin
     - 0.745, 0.887 ns
     - 0.744, 0.885 ns
   * - setup and hold WNS, flow's extraction
     - +0.108, +0.324 ns (fast hold +0.097)
     - +0.106, +0.324 ns (+0.097)

No clock arrival moved by more than 3 ps. The held-wire alternative (every
other net as special wiring in a scratch session) was therefore not needed.
The scan shift ran through all eight chains of the ECO netlist against the
stage's own stitching report, in which chain 3 holds 986 flops, and the
abstract's 247 pins are equal to release 1.1's.

This layout failed the first recording run (r15).
