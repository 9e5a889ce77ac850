# SPARE ISLANDS
# The host pins stand east of the south row, where repair after the tree moved
# a register of host_rdata 16 um towards its pin and out of its mux spare's
# reach (92.0 um). The pins are covered as if they were cells.
set spare_cover_pins 1

# CORNERS OF THE LANE
# The turns at the spine's north-east corner, in the gcell rows above its pin
# edge, overflowed global routing by a track on two edges once cells stood
# there, as on the derivative, so both east corners are kept free of cells.
set lane_corner 50.0
