# The flow without the mask fence, on placement seed 4
set place(table_box) {}
set place(seed) 4
set floorplan(band_density) {}
