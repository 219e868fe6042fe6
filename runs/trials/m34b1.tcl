# The mask registers fenced over the west half of the slot, on seed 1
set place(table_box) {720 200 1100 470}
set place(seed) 1
set floorplan(band_density) {}
