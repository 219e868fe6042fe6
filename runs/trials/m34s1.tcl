# The flow without the mask fence, on placement seed 1 (run r34)
set place(table_box) {}
set place(seed) 1
set floorplan(band_density) {}
