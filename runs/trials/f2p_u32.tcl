# Bank port units at 32%, the release's orientations and margins
set_thread_count 4
set route(threads) 4
set floorplan(utilization) 0.32
set floorplan(south_spaces) {30 0 0 50}

# The north margin holds its faces' cells grown 1.497 times at 40%, and
# the south margin takes the 46 um of met3 tracks that the vertex pins
# need. The channels hold their faces' cells at 65% and share the central
# logic that the slot cannot hold.
set floorplan(band_heights) {24 105 112 46}
set floorplan(vertex_pins) {south_margin 100}
