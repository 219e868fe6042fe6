# The mask fence of the flow on placement seed 2
set place(seed) 2
set floorplan(band_density) {}
