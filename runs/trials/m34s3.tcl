# The flow without the mask fence, on placement seed 3
set place(table_box) {}
set place(seed) 3
set floorplan(band_density) {}
