# The mask fence of the flow on placement seed 1
set place(seed) 1
set floorplan(band_density) {}
