# The plan's three-row grid at 46%, as in r8_u46
set_thread_count 4
set floorplan(utilization) 0.46
set floorplan(north_spaces)  {14 * * 14}
set floorplan(middle_spaces) {14 0 0 14}
set floorplan(south_spaces)  {14 * * 14}
