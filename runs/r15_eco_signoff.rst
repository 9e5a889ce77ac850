r15: recording sign-off of release 1.2
======================================

Two whole runs of ``make eco-signoff-record`` on the ECO layout, which
signs off ``havel_trk_eco1`` with ``--record``.

First run, on the layout of trial 2 (``f669d20``)
-------------------------------------------------

Every check but two passed. Both equivalence checks found the same
register::

    FAIL  equiv        5 of 6 items passed, 746 s
            fail registers: 1 of 5885 registers' next states differ from the synthesised netlist: u_regs.read_hold[12]
    FAIL  rtl          5 of 6 items passed, 1107 s
            fail registers: 1 of 5885 registers' next states differ from the RTL: u_regs.read_hold[12]

The cone of bit 12 takes STATUS, LEVEL and nine other sources. Its LEVEL
input, bit 4 of the Q lane's FIFO level, had been paired with the output of
``u_lane_read._2316_``, another bit of the same subtraction, because both
agreed on all 4096 random words. With a write pointer of 1 and a read
pointer of 0 they differ, which words biased to mostly zeros found at
once. The random-word check of all next states (``eco/check_cones.py``)
passed on that layout, since the LEVEL address and a level of 1 must meet.

The flow's equivalence checker was then run on the final ECO netlist
against the patched RTL. It gave no verdict within its budget of 1800 s
(``tools/log_excerpts.rst``), so it cannot stand in the ECO flow.

The fix (``ef8f92b``):

- ``eco/cone.py`` proves a pair by simulating every combination of the
  start points of both cones when they number 22 or fewer (19 of the 20
  pairs of this patch), and takes a wider pair only if it also agrees on
  eight sets of biased words. The wrong candidate is now refused and the
  right net, the output of ``u_lane_read._2320_``, is taken.
- ``eco/prove_cones.py`` proves the two changed registers' next states
  equal to the patched netlist's with a SAT miter in Yosys, before the views
  are written. On a copy of the ECO netlist wired as in trial 2 it fails::

      u_regs.read_hold[12]$_DFF_P_: 195 cells against 191 over 49 start points, NOT PROVED

  while ``eco/check_cones.py`` passes that copy, as the plan now states.

Second run (``4f3441c``)
------------------------

The stage copied 14 gates and the flop, added 4 repeaters, removed the 8
gates of the old bit 12 and 30 fill cells. Both cones were proved. The run
took 58 minutes, 54 of them in DRC, which shared the machine with a CI run::

    PASS  equiv        6 of 6 items passed, 189 s
    PASS  frozen       7 of 7 items passed, 468 s
    PASS  rtl          7 of 7 items passed, 879 s
            note: not a full proof: 306 of 19567 compare points rest on 20000 random cycles (u_combiner.high_sum_i[10], ...)
    PASS  lvs          11 of 11 items passed, 1164 s
    PASS  drc          3 of 3 items passed, 3224 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS havel_trk_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO's own targets, with the bounds that the plan derives from the patch:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Trial 1 (r14)
     - Release 1.2 layout
   * - cells added
     - at most 31
     - 21
     - 19 (14 gates, the flop, 4 repeaters)
   * - cells moved
     - 0
     - 0
     - 0
   * - cells resized
     - 0
     - 0
     - 0
   * - cells removed
     - at most 10
     - 8
     - 8
   * - nets re-routed
     - at most 200
     - 167
     - 104

Against release 1.1 (r12 and r13, same figures):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup and recovery slack
     - +0.181 ns
     - +0.180 ns
   * - hold slack (shift, fast)
     - +0.105 ns
     - +0.105 ns
   * - power at the workload
     - 37.046 mW
     - 37.053 mW
   * - clock latency, skew, port skew (sign-off)
     - 1.574, 0.213, 0.104 ns
     - 1.574, 0.213, 0.104 ns
   * - clock slew, typical
     - 104.4 ps
     - 104.3 ps
   * - IR drop
     - 0.153%
     - 0.153%
   * - lines, branches covered
     - 99.5%, 99.1%
     - 99.5%, 99.1%
   * - mutants caught
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - registers, logic cells
     - 5,884, 38,191
     - 5,885, 38,350
   * - DRC, LVS
     - 0, clean
     - 0, clean

The worst setup check is the same path in both: the core reset's recovery at
``u_snap_mem.u_snap[2].u_sram.macro_wen``, a falling-edge flop of a south-row
wrapper. It lost 1 ps, because the re-routed neighbours of its buffered wire
in the east corridor added about 1 fF to two of its buffers' loads
(``load_slew12284`` 22.9 to 23.9 fF, ``load_slew12277`` 41.8 to 42.2 fF).
The mutant survivors are those of release 1.1 (8, 22, 105 and 107), and
mutants 5 and 21 were proved equivalent by sign-off. No mutant of the draw
falls in the new lines, which the unit benches and the bad-RTL copies cover
(``doc/verification_notes.rst``).
