# Release 2.1's flow with the south margin held to 30% while placing (trial s30)
set floorplan(band_density) {south_margin 30}
