r30: first synthesis and outline of havel_trk32
===============================================

The derivative was synthesized from the folded RTL with the product's
defines (top ``havel_trk32``, TAPS = 32) by the release's synthesis script,
first on ``19cd03e`` and again on ``46708c3`` after the tap and read
selects were split by group and band (r31). The count by unit comes from
``scripts/synth_report.py`` (cells without macros, buffers counted in their
unit).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, first run
     - Cells, band selects
     - Area (um2), band selects
   * - u_correlator
     - 9,660
     - 9,698
     - 193,897
   * - u_resampler
     - 7,473
     - 7,516
     - 92,890
   * - u_rotator
     - 7,283
     - 7,229
     - 86,390
   * - u_combiner
     - 6,508
     - 6,533
     - 83,995
   * - u_tracker
     - 3,097
     - 3,403
     - 44,094
   * - u_snap_mem
     - 1,530
     - 1,726
     - 63,887
   * - u_lane_read
     - 1,352
     - 1,337
     - 18,601
   * - u_lane_q
     - 1,304
     - 1,298
     - 33,197
   * - u_lane_i
     - 1,271
     - 1,267
     - 33,517
   * - u_regs
     - 695
     - 695
     - 15,588
   * - u_sequencer
     - 431
     - 417
     - 7,107
   * - u_phase_mem, top, reset synchronizers
     - 114
     - 99
     - 3,841
   * - Total
     - 40,718
     - 41,218
     - 677,005

Synthesis's own count, which adds the buffers that it leaves to layout,
was 42,630 cells with 6,686 registers in the first run and 43,079 with the
band selects, against 39,791 and 5,886 at 24 taps (r26). Its estimate of the
clock met by 0.28 and 0.23 ns. The correlator grows by a third over the
24-tap block and the snapshot wrappers by two macros; every other unit is
within 2% of its 24-tap size.

The outline follows release 1.0's rule: 1.2 to 1, core margins of 20.16 and
22.68 um, and 53% starting utilization, counted as the synthesized cell area
plus the macro area over the core area less the keep-out. Eight 512x64
macros and the 256x16 give 1,228,946 um2.

::

    die 2177.280 x 1814.400 um, 3.9505 mm2, ratio 1.2000
    core 2136.960 x 1769.040 um, keep-out side 453.600 um
    cells 677005 um2, macros 1228946 um2, utilization 53.04 %

The first run's area (674,632 um2) gave the same die to the row and site
grid. ``flow/outline_havel_trk32.tcl`` holds the result; it is frozen with
the derivative's first full pass (r33).
