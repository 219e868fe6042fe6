# f2p_u46 with ucode_hi's port 0 face turned toward channel A
set_thread_count 4
set route(threads) 4
set floorplan(utilization) 0.46
set floorplan(north_spaces)  {14 * * 14}
set floorplan(middle_spaces) {14 * * 14}
set floorplan(south_spaces)  {14 0 0 14}

# Margins hold their faces' cells grown 1.497 times at 40%, the channels
# those of their faces at 65% and an equal share of the central logic that
# the slot cannot hold. The margins stay at 24 um, since at 19 um the
# floorplan cut every row above the north tier.
set floorplan(band_heights) {24 75 83 24}
set floorplan(vertex_pins) {south_margin 150}
set floorplan(north_tier) {bank0 FS ucode_hi N bank1 S}
