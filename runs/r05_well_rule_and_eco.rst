r05: the well rule between macros, and the ECO for load
=======================================================

The whole sign-off run of r04 left 527 markers of NW.b1 (PWell width between
NWell regions of different nets, at least 1.8 um), all in the spine::

    fail rule/NW.b1: 527 of '5.1.NW.b1 : Min. PWell width between NWell
    regions (different net) is 1.8 um' at (865.28, 986.41) ...

Sign-off treats the kit's macros as black boxes but keeps a macro's NWell
where another macro lies within 3 um, and cannot tie that well to a net. The
1.28 um gaps between the macros of a pair and the 1.44 um gap between the
spine's back-to-back pairs therefore read as PWell between wells of different
nets. The south row's macros stood apart enough and gave no marker. The
macros now stand at least 1.8 um apart: 2.24 um within a pair and 5.22 um
between the pairs, with the spine's west column 0.96 um further west so that
the east corridor keeps its width (commit ``7e2c740``). A DRC of a crop
around the spine reproduced the markers on the old GDS and found none on the
new one. The next whole sign-off run, on this layout, found no marker of any
of the deck's rules over the whole die.

The same run failed the electrical check on two flop outputs::

    fail capacitance/func/slow_1p08V_125C: 2 pins over;
      worst u_rotator.rotated_q[2][20]$_DFF_P_/Q 357.7 fF (at most 300),
      u_snap_mem.u_snap[0].u_sram.rdata[62]$_DFF_PN0_/Q 303.3 fF (at most 300)

Repair before routing had kept a fifth of each limit in hand on estimated
wires, but sign-off extracts the slow corner with 1.12 times the nominal
capacitance of the routed wires. The ECO stage on the routed database now
always mends drivers within 20% of their limits on the extracted wires,
then re-routes only the touched nets (commit after ``7e2c740``). It resized
4 cells, added 6 buffers and 60 hold buffers, and routed with no violation.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - DRC markers (NW.b1)
     - 527
     - 0, whole die
   * - electrical, pins over their load limit
     - 2
     - 0 (``--only electrical,slack,routing,antenna,structure,equiv`` on the
       ECO layout, all passed)
   * - setup, slow corner, sign-off
     - +0.395 ns
     - +0.283 ns
   * - hold, sign-off
     - +0.094 ns
     - +0.099 ns

That whole run (figures in ``runs/signoff.csv``) passed every check but
electrical, which the ECO then mended. It also recorded a core clock skew of
0.53 ns at the slow corner, against 0.17 ns before the macros moved and a
limit of 0.6 ns. One clock buffer of the snapshot write clock sits above the
spine and drives leaves on both sides, so its net runs about 2.4 mm around the
spine. Clock clusters that span the spine should be kept apart.

The ECO layout has not had a whole sign-off run: DRC, LVS, gate-level
simulation, power and drop were last run on the layout before the ECO.
