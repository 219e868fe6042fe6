# Release 1.2 trial h1, run at commit 0f8a09c
set floorplan(band_heights) {45 105 130 60}
