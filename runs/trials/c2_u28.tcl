# Committed arrangement with the first band shares and a 50 um east margin beside obuf
set floorplan(band_heights) {60 120 125 35}
set floorplan(south_spaces) {30 0 0 50}
set floorplan(vertex_pins) {south_margin 120}
