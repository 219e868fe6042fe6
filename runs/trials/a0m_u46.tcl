# thin north and south margins
set_thread_count 4
set floorplan(utilization) 0.46
set floorplan(north_spaces)  {14 * * 14}
set floorplan(middle_spaces) {14 0 0 14}
set floorplan(south_spaces)  {14 * * 14}
set floorplan(band_heights) {24 88 67 24}
set floorplan(vertex_pins) {south_margin 150}
