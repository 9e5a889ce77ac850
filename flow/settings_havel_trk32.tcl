# PLACEMENT FENCES
# The correlator's chip registers load every tap group in every cycle, so all
# eight tap groups are fenced together in the upper band, between the pin
# strips of the north row and the spine, with the tracker, which reads their
# hold registers through its band selects and feeds the rotator and the
# resampler in the east corridor. The writes to the lower band's four macros
# change twice a sub-block and run down the lane.
#
# The snapshot memory's shared address, enable and read-select logic serves
# all eight wrappers and both the correlator and the combiner. Left free, it
# settled in one band, and the combiner's read address crossed the spine twice
# within the half cycle to the wrappers' falling-edge flops. Its fence lies
# east of the lane at the spine's mid height, which reaches both bands without
# crossing the spine.
set placement_fences {
  correlator {420.0 1160.0 1600.0 1545.0} {u_correlator.* u_tracker.*}
  snapshot_control {1730.0 930.0 1810.0 1000.0} {u_snap_mem.macro_* u_snap_mem._*}
}

# LANE BESIDE THE SPINE
# The writes to the lower band join the lane's traffic between the bands. At
# 30 um the lane's ends overflowed by a track or two, and at 60 um the turns
# at the spine's east corners still did, until those corners were kept free
# of cells too. At 60 um the lane's vertical tracks in the gcell row of the
# spine's south edge were still full to the last track, so it is one gcell
# wider.
set lane_width 67.2
set lane_corner 50.0
