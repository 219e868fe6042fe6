# Release 1.2 trial h4, run at commit bd395d7
set floorplan(band_heights) {45 105 130 60}
set place(density) 0.55
