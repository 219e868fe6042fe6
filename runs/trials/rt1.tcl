# Reset tree, placement seed 1
set place(seed) 1
