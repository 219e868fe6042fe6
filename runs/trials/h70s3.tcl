# The flow with 70% of the south margin open to placement
set floorplan(band_density) {south_margin 70}
