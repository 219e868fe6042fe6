# The flow with 38% of the south margin open to placement, seed 1
set floorplan(band_density) {south_margin 38}
set place(seed) 1
