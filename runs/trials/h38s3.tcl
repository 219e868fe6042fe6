# The flow with 38% of the south margin open to placement, seed 3
set floorplan(band_density) {south_margin 38}
