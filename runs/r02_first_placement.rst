r02: first placement and the R12 congestion check
=================================================

The netlist of r01 (TAPS = 32, eight snapshot macros) was placed on the
planned floorplan at commit ``2231fb4``: a north row of two macros, a spine of
four with a 60 um centre gap, a south row of two plus the phase macro, and the
north-east keep-out. The outline came from the first synthesis, 2186.4 x
1822.0 um with a 455.5 um keep-out and 52.9% starting utilization.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
   * - global placement
     - -0.283
     - -0.711
   * - after stitching and legalization, functional start points
     - -0.704
     - -3.53

The remaining functional misses were the correlator's write data to the
lower band's falling-edge input flops, a half-cycle path with long unbuffered
wires. No timing repair ran at placement in this run. Paths from the scan
inputs read -2.1 ns, because the flow's constraints left ``scan_en`` free and
the scan data pins of the first falling-edge flops met a 4.0 ns input delay.

The global route estimate overflowed 6,665 tracks, 0.9% of the die above
capacity, at most 125% at (921.6, 720) in the spine's centre gap:

.. list-table::
   :header-rows: 1

   * - Region
     - Overflow (tracks)
   * - west corridor (60 um)
     - 2,962
   * - spine centre gap (60 um)
     - 2,705
   * - east corridor (457 um)
     - 232

The correlator sits in the upper band and writes all eight macros at once
(512 bits). Its 256 bits to the lower band took the nearest narrow channel,
not the east corridor, and the snapshot read data met in the centre gap.
Wider gaps of 120 and 180 um, empty channels, fences and lower density were
tried without a clear gain, since the spread between placements was as large.
The plan's statement that only 64 data bits cross between bands did not hold
for this RTL. The finding was carried into the next floorplan at TAPS = 24.
