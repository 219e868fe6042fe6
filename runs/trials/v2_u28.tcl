# Committed arrangement with band shares 55 115 115 60
set_thread_count 4
set route(threads) 4
set floorplan(band_heights) {55 115 115 60}
