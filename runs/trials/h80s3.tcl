# The flow with 80% of the south margin open to placement
set floorplan(band_density) {south_margin 80}
