# Committed arrangement with band shares 60 115 115 55
set_thread_count 4
set route(threads) 4
set floorplan(band_heights) {60 115 115 55}
