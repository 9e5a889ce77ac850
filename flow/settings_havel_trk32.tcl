# PLACEMENT FENCES
# The correlator's chip registers load every tap group in every cycle, so all
# eight tap groups and the tracker's band selects over their hold registers
# are fenced together in the upper band's east part, beside the resampler and
# the rotator. The box leaves about 50 um before the pin edges of the north row
# and the spine for the wrappers, and 50 um before the spine's east end for the
# nets that turn into the lane. The writes to the lower band's four macros,
# which change twice a sub-block, then run down the east corridor.
set placement_fences {
  correlator {560.0 1160.0 1600.0 1545.0} {u_correlator.* u_tracker.g_band_select.*}
}

# LANE BESIDE THE SPINE
# The correlator's writes to the lower band join the lane's other traffic
# between the bands, and at 30 um its ends at the spine's south-east corner
# overflowed by a track or two.
set lane_width 60.0
