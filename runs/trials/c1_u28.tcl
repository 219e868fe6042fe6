# Committed arrangement with a 50 um east margin beside obuf for the vertex pins
set floorplan(south_spaces) {30 0 0 50}
set floorplan(vertex_pins) {south_margin 100}
