# Release 2.1's flow with the south margin held to 33% while placing (trial s33)
set floorplan(band_density) {south_margin 33}
