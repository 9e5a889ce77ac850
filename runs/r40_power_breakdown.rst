r40: power of both release layouts by net group
===============================================

Both products' release layouts were broken down by one script,
``scripts/power_net_groups.py``, run as ``make DESIGN=... power-groups`` with
``ROUTE_DIR`` and ``SIGNOFF_RUN`` set to the build of the release run r38
(commit ``907b9f1``, release 2.0) and ``REPORT_DIR`` outside it. The 24-tap layout there is release 1.5's
(final DEF ``8a3ec7a4...``), the derivative's is release 2.0's (``b8a23b62...``,
the closure layout of r35 and r36), and both sign-off runs of r38 list these
checksums among their inputs. Each figure below comes from the sign-off run of
r38 for that product: its instance power at the typical corner
(``power/instances.tsv``) and the workload's pin activity
(``activity/activity.tcl``), with the final netlist for connectivity and the
routed segments of the final DEF for wire. The reports are in
``r40_power_groups.txt``.

The script reuses the readers of ``scripts/power_breakdown.py``, whose
outside-class rule now stands in a function of its own. Its report on both
layouts is byte-identical to the one before that change. Three sums tie the
new report to known figures: the instances add up to sign-off's
``power_mw`` (39.247 and 46.146 mW), the outside cells to the outside class
of the existing breakdown (2.879 and 7.230 mW), and the routed wire to
sign-off's ``wire_length_um`` (3,469.4 and 4,121.9 mm). Each product took
about 25 s on one core.

How the groups are found
------------------------

Every buffer, inverter and delay cell that is not part of a clock tree is
traced upstream to its root driver (the first cell or port that is not a
buffer) and downstream to its tree's final loads. A tree is then put in one
group, in this order:

- constants and spare ties, when the root is a tie cell;
- chip bus, when the root is one of the registers ``chip_i``, ``chip_q``,
  ``chip_i_neg`` and ``chip_q_neg`` of ``u_correlator`` (160 at both tap
  counts);
- reset nets, when the root is a reset pin, a reset synchronizer or its test
  bypass (``u_rst_*``), or every load is a clear pin. The core reset branch
  (42 ``reset_branch_*`` buffers at 32 taps) falls in here;
- snapshot writes, when a load is the data pin of a wrapper's macro input
  flop (``macro_din``, ``macro_addr``, ``macro_wen``, ``macro_ren``,
  ``macro_men``) or the root is such a flop, unless the root lies in the
  combiner or tracker, whose read requests count as snapshot reads;
- snapshot reads, when the root is a read capture flop, a read select or other
  logic of ``u_snap_mem``;
- register bus, when the root or a functional load lies in ``u_regs``;
- scan links, when every load is a scan input;
- otherwise other, by the root's unit or port.

Hold buffers (``hold*`` names and ``dlygate`` cells) form their own row, with
a second table of the trees they sit in. Only nets with at least one buffer
belong to a group, so an unbuffered snapshot write net is in none.

Outside class by net group
--------------------------

Each cell gives the 24-tap figure first, then the 32-tap one. The wire driven
is that of the nets that the group's cells drive. The tree wire adds the root
nets and any buffer inside a unit. Toggles are per core cycle (124.8 MHz), the
mean over the cells' outputs. Leakage is 1.5 and 2.0 uW over the whole class
and is listed by group in the reports.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Driven wire (mm)
     - Tree wire (mm)
     - Toggles
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - chip bus
     - 67 / 599
     - 4.8 / 593.4
     - 9.4 / 645.1
     - 0.448 / 0.432
     - 0.022 / 0.527
     - 0.065 / 4.178
     - 0.086 / 4.705
   * - snapshot writes
     - 336 / 269
     - 109.2 / 100.5
     - 189.9 / 140.4
     - 0.008 / 0.011
     - 0.003 / 0.003
     - 0.017 / 0.028
     - 0.020 / 0.032
   * - snapshot reads
     - 201 / 229
     - 139.0 / 104.4
     - 166.2 / 129.1
     - 0.005 / 0.004
     - 0.001 / 0.001
     - 0.017 / 0.013
     - 0.018 / 0.014
   * - register bus
     - 232 / 230
     - 35.1 / 18.4
     - 63.4 / 37.0
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
   * - reset nets
     - 746 / 733
     - 67.2 / 88.5
     - 68.1 / 89.1
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
   * - hold repair
     - 200 / 222
     - 1.1 / 1.4
     - 
     - 0.450 / 0.414
     - 0.132 / 0.067
     - 0.030 / 0.032
     - 0.162 / 0.099
   * - other, correlator
     - 553 / 1,401
     - 64.6 / 142.5
     - 80.9 / 175.8
     - 0.147 / 0.210
     - 0.050 / 0.218
     - 0.299 / 0.684
     - 0.349 / 0.903
   * - other, resampler
     - 716 / 788
     - 86.3 / 111.7
     - 138.4 / 176.2
     - 0.227 / 0.219
     - 0.073 / 0.080
     - 0.596 / 0.672
     - 0.669 / 0.752
   * - other, rotator
     - 260 / 171
     - 124.2 / 12.1
     - 142.6 / 23.5
     - 0.229 / 0.149
     - 0.050 / 0.014
     - 0.720 / 0.061
     - 0.770 / 0.074
   * - other, both lanes
     - 355 / 344
     - 62.0 / 31.5
     - 95.1 / 57.6
     - 0.249 / 0.230
     - 0.058 / 0.045
     - 0.436 / 0.232
     - 0.493 / 0.278
   * - other, lane data pins
     - 48 / 48
     - 1.0 / 1.0
     - 2.6 / 2.7
     - 1.553 / 1.565
     - 0.168 / 0.168
     - 0.030 / 0.036
     - 0.197 / 0.204
   * - other, tracker
     - 327 / 672
     - 55.2 / 191.4
     - 92.3 / 239.2
     - 0.014 / 0.013
     - 0.003 / 0.007
     - 0.015 / 0.044
     - 0.017 / 0.051
   * - other, combiner
     - 659 / 564
     - 68.5 / 51.5
     - 121.3 / 98.9
     - 0.015 / 0.019
     - 0.005 / 0.006
     - 0.033 / 0.033
     - 0.039 / 0.039
   * - other, the rest (lane reader, phase memory, sequencer, ports, scan links, gates remapped by repair)
     - 240 / 382
     - 50.7 / 54.1
     - 65.8 / 74.0
     - 0.060 / 0.087
     - 0.011 / 0.022
     - 0.046 / 0.057
     - 0.055 / 0.078
   * - static nets (scan enable, constants, spare cells and their ties)
     - 4,513 / 5,181
     - 243.5 / 301.3
     - 253.7 / 312.4
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
   * - whole outside class
     - 9,453 / 11,833
     - 1,112.8 / 1,803.6
     - 
     - 
     - 0.575 / 1.159
     - 2.302 / 6.069
     - 2.879 / 7.230

The chip bus row holds 67 of the 24-tap bus's 88 buffers. The other 21 are
hold buffers and stand in the hold row. Combined rows take the cell-weighted
mean of the toggles.

The chip bus measured again
---------------------------

The earlier figures are those on which the power recovery of release 2.1 is
planned, traced on the same two layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - 24 taps, earlier
     - 24 taps, r40
     - 32 taps, earlier
     - 32 taps, r40
   * - registers
     - 160
     - 160
     - 160
     - 160
   * - buffers
     - 88
     - 88 (21 for hold, all ``buf_1``)
     - 599
     - 599 (none for hold)
   * - loads
     - 1,120
     - 1,120
     - 1,440
     - 1,440
   * - wire (mm)
     - 16.7
     - 16.6 (registers' own nets 11.7)
     - 645.6
     - 645.1 (registers' own nets 51.7), 15.7% of all wire
   * - registers and buffers (mW)
     - 1.44
     - 1.444
     - 6.34
     - 6.337
   * - buffers (mW)
     - 0.10
     - 0.096
     - 4.71
     - 4.705
   * - buffers' switching (mW)
     - 
     - 0.068
     - 4.18
     - 4.178
   * - registers: internal, switching (mW)
     - 
     - 1.162, 0.185
     - 
     - 1.209, 0.423

Every count and power agrees with the earlier figures to their rounding. The
wire reads 0.1 mm and 0.5 mm lower. The script sums the centre lines of the
routed segments and counts neither vias nor pin-access patches, which is the
rule by which its whole-layout total equals sign-off's ``wire_length_um``.
Adding the patches (``RECT``) of the same nets would give 16.7 and 645.9 mm.
The rule behind the earlier figures is not recorded, so the remaining 0.3 mm
at 32 taps was not explained further. Both buses toggle about 0.43 times a
cycle. Each register reaches one tap in every tap group and one scan input, so
every register has exactly 7 loads at 24 taps and 9 at 32.

Where the 6.9 mW sits
---------------------

.. list-table::
   :header-rows: 1

   * - Part (sign-off, mW)
     - 24 taps, release 1.5
     - 32 taps, release 2.0
     - Difference
   * - chip bus, registers and every buffer
     - 1.444
     - 6.337
     - +4.893
   * - correlator's other outside buffers
     - 0.349
     - 0.903
     - +0.554
   * - rotator's outside buffers
     - 0.770
     - 0.074
     - -0.696
   * - every other outside cell
     - 1.664
     - 1.548
     - -0.116
   * - clock tree and clock gates
     - 7.866
     - 8.554
     - +0.688
   * - flops other than the chip registers
     - 18.512
     - 19.530
     - +1.018
   * - logic in the units, and macros
     - 8.643
     - 9.199
     - +0.556
   * - total
     - 39.247
     - 46.146
     - +6.899

The chip bus carries 4.9 mW of the 6.9 mW, 71% of it, and 4.6 mW of that is
the switching of its registers and buffers on 645 mm of wire. The extra taps
account for about 1.6 mW (flops, logic and macros) and the tree for 0.7 mW.
The rotator's outputs give back 0.7 mW. At 24 taps they run on 124 mm of
buffered wire, most of it the rotated samples on their way to the correlator,
and at 32 taps on 12 mm. The correlator's other outside buffers add 0.55 mW:
640 buffers on nets driven by the correlator's gates draw 0.54 mW at 32 taps
against 0.05 mW at 24, and the weight broadcast (``weight_plus`` and
``weight_minus``, one tree per tap group) draws 0.37 against 0.31 mW.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Cells
     - Levels
     - Wire (mm)
     - Power (mW)
   * - ``clk_core``
     - 5,200 / 6,045
     - 1,227 / 1,585
     - 10 / 11
     - 148.1 / 175.8
     - 6.701 / 7.574
   * - ``clk_lane_i``
     - 443 / 443
     - 122 / 131
     - 6 / 5
     - 14.9 / 12.9
     - 0.498 / 0.442
   * - ``clk_lane_q``
     - 443 / 443
     - 164 / 136
     - 6 / 5
     - 22.6 / 21.9
     - 0.605 / 0.482
   * - ``clk_host``
     - 75 / 75
     - 13 / 18
     - 3 / 3
     - 1.8 / 1.4
     - 0.061 / 0.056

.. list-table::
   :header-rows: 1

   * - Cell, every clock
     - Count
     - Wire (mm)
     - Power (mW)
   * - ``buf_2``
     - 661 / 910
     - 60.9 / 72.7
     - 2.711 / 3.341
   * - ``buf_4``
     - 211 / 211
     - 29.6 / 25.9
     - 1.239 / 0.942
   * - ``buf_8``
     - 279 / 290
     - 37.4 / 47.9
     - 1.533 / 1.713
   * - ``buf_16``
     - 171 / 218
     - 51.9 / 60.1
     - 1.774 / 1.846
   * - inverters
     - 27 / 49
     - 0.5 / 1.0
     - 0.059 / 0.102
   * - ``slgcp_1`` (clock gates)
     - 177 / 192
     - 5.2 / 3.7
     - 0.549 / 0.610

Of the derivative's 218 ``buf_16``, 25 form the ungated core trunk (levels 1
to 7, 0.97 mW), 140 stand behind clock gates at core levels 8 to 10 (0.54 mW,
0.13 to 0.49 toggles a cycle) and 53 are in the lane and host trees. At 24
taps the trunk holds 23 (0.86 mW) and 87 stand behind gates (0.46 mW). The
tree's excess over the 24-tap block sits in the ``buf_2`` leaves, 249 more
cells and 0.63 mW, for 845 more core sinks.

Levers
------

- The chip bus is the lever. At its present toggle rate it costs about 7 uW
  per mm of wire. For the 3.15 mW to the derivative's goal from the bus alone,
  it has to come down to about 250 mm, with the switching of its buffers and
  registers and its buffers' internal power scaled with the wire. This is an
  estimate, not a measurement.
- Hold buffers on busy data are worth little. Of the derivative's 222, 56 on
  the lane data pins draw 92 uW of the 99 uW. Those pins toggle 1.56 times a
  cycle in the workload. They sit between those pins and the capture flops,
  where hold comes from the pin timing and the lane trees, not from skew
  between core tree branches. Hold buffers on core data draw under 10 uW, and
  the derivative's chip bus has none, against 21 (10 uW) at 24 taps.
- Most of the tree's power is in its leaves. The 140 gated ``buf_16`` at 0.54
  mW and the trunk at 0.97 mW bound what fewer and smaller big buffers can
  give. The ``buf_2`` cells at 3.3 mW on the core clock are mostly leaves and
  follow from the sink count.
- The buffers after the correlator's gates (0.54 mW) are the second largest
  item of the derivative's outside class. Their cause was not traced.
- The snapshot writes toggle 0.011 times a cycle and draw 32 uW on 140 mm of
  buffered wire, so their wire costs tracks, not power, as the plan assumed.
  Reset, register bus, scan enable and constant nets (about 3,000 buffers at
  32 taps, 708 of them on one tie-high net that holds the clears of flops
  without a reset) draw leakage only.

Failures on bad inputs
----------------------

Each of these stopped the script with exit 1 and a message. Through ``make``
the partial report was removed and make stopped::

    power_net_groups: unparsed line in .../trunc/power/instances.tsv: rebuffer4084	sg13g2_buf_1	7
    make: *** [flow/reports.mk:93: power-groups] Error 1
    power_net_groups: 54274 netlist instances have no sign-off power, first _2465_
    power_net_groups: no chip registers (u_correlator.chip_i, chip_q, chip_i_neg, chip_q_neg) in .../route/final.v
    power_net_groups: no complete NETS section in .../route/cut.def

The inputs were the derivative's ``instances.tsv`` cut in mid-line and at a
line end, its netlist and power table with the chip registers renamed, and
its DEF cut inside the nets.

Not checked
-----------

- The groups rest on instance names and pin names of the final netlist. Their
  roots and loads were inspected on the derivative, not proved. The lane data
  pins' toggle rate comes from the bench's stimulus, which was not read.
- Unbuffered nets belong to no group, so the snapshot write and read buses'
  own wire without buffers was not measured.
- The flow's own power report was not compared here, and no layout, tree or
  sign-off was run.
