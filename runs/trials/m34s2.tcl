# The flow without the mask fence, on placement seed 2
set place(table_box) {}
set place(seed) 2
set floorplan(band_density) {}
