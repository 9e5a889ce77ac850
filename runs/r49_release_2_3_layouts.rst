r49: release 2.3 layouts of both products and their recording sign-offs
=======================================================================

Release 2.3 mends a fault in the correlator that both products share, so
both were laid out again from the mended RTL with the flow and settings of
release 2.2 and signed off with ``--record``. No earlier ECO or metal-only
change was carried over. The mend is ``7037c43``, with the bench run of
``6ebad52`` that failed before it.

Tests before and after the mend
-------------------------------

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of release 2.2 (``84f06bd``)
     - Mended RTL
   * - ``owed_bytes`` (bench, ``tb/run.sh``), 24 taps
     - FAIL, 802 errors: ``sts_ready high outside the polarity window`` from
       cycle 1676, after the first STS's MAC had sent all its bytes; with
       the print limit lifted in a scratch copy, that STS (one byte owed
       before it) gives ``CIR tap 0 is 0000047b000050b2, model
       fffff5b300000ea9``, wrong updates and ``STATUS 000000c1 after
       cir_last``
     - pass, all three rounds (1, 2 and 16 bytes owed); the first STS
       after each took 1, 2 and 2 bytes at the edges that start ``t0 + 1``
       and ``t0 + 2``
   * - ``owed_bytes``, 32 taps
     - FAIL, the same ``sts_ready`` errors from cycle 1707
     - pass
   * - ``owed_bytes``, 28 taps (cases written by the model, as ``make
       bench-taps28`` does)
     - FAIL, 842 errors, among them ``STATUS 000000c1 after cir_last`` for
       both STSs after the one that owed a byte
     - pass, with the other fourteen runs
   * - the other fourteen bench runs at 24 and 32 taps, ``make units``
     - pass
     - pass

Sign-off's mutant draws on the mended RTL (``make bench``) catch 28 of 30
and 18 of 20 in control logic at 24 taps, and 28 of 30 and 17 of 20 at 32.
The survivors are release 2.2's, with the tracker's equivalent mutant
renumbered from 106 to 107 at 24 taps and from 107 to 108 at 32
(``30ad55e``). ``make mutant-proofs`` gave all six outcomes as expected at
both counts and ``make mutant-power-only`` caught all five power-only
copies.

Layouts
-------

Synthesis gave 40 cells more at 24 taps (40,009 to 40,049) and 243 fewer at
32 (43,503 to 43,260). Each product was laid out once, from synthesis to the
final database in about 14 minutes with 4 threads, the two side by side.

.. list-table::
   :header-rows: 1

   * - Product
     - Global-route overflow
     - Flow's final slack, slow setup / fast hold (ns)
     - Spare report
   * - ``havel_trk``
     - 0 (13, 2 and 1 tracks in the passes before the last)
     - +0.094 / +0.097
     - PASS, 275 islands
   * - ``havel_trk32``
     - 0 (1 track in each pass before the last)
     - +0.103 / +0.093
     - PASS, 305 islands

Detailed routing ended with 0 violations and no antenna violation on both.
Final DEF checksums (sha256): ``havel_trk`` ``74f5c921c91a591d...``,
``havel_trk32`` ``11891a37e3d29ff0...``.

Recording sign-offs
-------------------

``make DESIGN=havel_trk signoff-record`` (32 minutes)::

    PASS  drc          3 of 3 items passed, 1719 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... synth_cells=40049 ... power_mw=39.122 period_ns=8.0128 setup_slack_ns=0.19459 hold_slack_ns=0.10746 ...
    SIGNOFF PASS havel_trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make DESIGN=havel_trk32 signoff-record`` then (34 minutes)::

    PASS  drc          3 of 3 items passed, 1856 s
    figures: ... synth_cells=43260 ... power_mw=41.374 period_ns=8.0128 setup_slack_ns=0.13842 hold_slack_ns=0.1015 ...
    SIGNOFF PASS havel_trk32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Both wrote their figures into ``runs/signoff.csv`` (``dd3f0b8``).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``havel_trk``, release 2.2 (r47)
     - ``havel_trk``, release 2.3 (r49)
     - ``havel_trk32``, release 2.2 (r47)
     - ``havel_trk32``, release 2.3 (r49)
   * - power at the workload (mW; goals 40.0 and 43.0)
     - 39.22
     - 39.12
     - 41.72
     - 41.37
   * - setup and recovery, worst (ns)
     - +0.114 (recovery into the phase macro's enable flop)
     - +0.195 (the correlator's ``mem_we`` into snapshot macro 0's
       address register)
     - +0.238 (macro 3's read data into its capture flop)
     - +0.138 (the snapshot memory's read select into the combiner)
   * - functional hold, fast (ns)
     - +0.114
     - +0.110
     - +0.104
     - +0.102
   * - shift hold, fast (ns)
     - +0.063 (``scan_in[7]`` into the host chain)
     - +0.107 (``scan_in[7]`` into the host reset synchronizer)
     - +0.100
     - +0.102 (a spare flop into snapshot macro 6's read register)
   * - static IR drop, worst rail
     - 0.145%
     - 0.136% (VSS)
     - 0.168%
     - 0.280% (VSS)
   * - sign-off's clock latency, skew, port skew, slew
     - 1.614 ns, 0.252 ns, 0.138 ns, 107 ps
     - 1.681 ns, 0.321 ns, 0.187 ns, 103 ps
     - 1.623 ns, 0.282 ns, 0.178 ns, 109 ps
     - 1.586 ns, 0.271 ns, 0.155 ns, 103 ps
   * - synthesized cells, logic cells, placed cells
     - 40,009, 38,530, 51,120
     - 40,049, 38,181, 51,303
     - 43,503, 41,405, 56,812
     - 43,260, 41,385, 56,615
   * - cell area (um2)
     - 834,103
     - 835,107
     - 934,948
     - 935,423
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

The port skew in this table is sign-off's largest over both modes, which is
the shift mode's (limit 1.2 ns) on both layouts of release 2.3; the
functional one is 0.056 ns and 0.120 ns against 0.5 ns. The derivative's
clock network draws 8.61 mW (1,575 tree cells and 214 gates), 0.52 mW less
than on release 2.2's layout, and its worst rail drop rose to 0.280%, at a
flop of the rotator, within the 3% limit.

Not run
-------

- ``make spare-slack`` and ``make flow-power`` were not run on the new
  layouts, so the spare slack figures of r43 and the flow's power of r41
  are those of release 2.1's derivative layout.
- The metal-only trial was not repeated. Its scripts stay in ``eco/`` and
  run at ``3718587`` on release 2.1's derivative layout.
