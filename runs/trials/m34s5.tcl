# The flow without the mask fence, on placement seed 5
set place(table_box) {}
set place(seed) 5
set floorplan(band_density) {}
