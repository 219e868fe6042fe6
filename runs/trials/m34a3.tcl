# The flow without a blockage over the south margin (run m34a3)
set floorplan(band_density) {}
