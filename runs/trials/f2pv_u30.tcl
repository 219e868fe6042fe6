# Bank port units at 30%, ucode_hi's port 0 face toward channel A, narrow side margins beside the full tiers
set_thread_count 4
set route(threads) 4
set floorplan(utilization) 0.30
set floorplan(north_tier) {bank0 FS ucode_hi N bank1 S}

# The side margins of the full tiers carried a third of their tracks at
# 32%, while the gaps between the macros ran over, so the margins give
# their width to the gaps
set floorplan(north_spaces)  {14 * * 14}
set floorplan(middle_spaces) {14 * * 14}
set floorplan(south_spaces)  {30 0 0 50}

# The north margin holds its faces' cells grown 1.497 times at 40%, and
# the south margin takes the 46 um of met3 tracks that the vertex pins
# need. The channels hold their faces' cells at 65% and share the central
# logic that the slot cannot hold.
set floorplan(band_heights) {24 113 121 46}
set floorplan(vertex_pins) {south_margin 100}
