# The flow with 65% of the south margin open to placement
set floorplan(band_density) {south_margin 65}
