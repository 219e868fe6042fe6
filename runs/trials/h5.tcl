# Release 1.2 trial h5, run at commit 0f8a09c
set floorplan(band_heights) {45 105 130 60}
set place(density) 0.53
