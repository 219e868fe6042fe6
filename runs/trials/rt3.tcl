# Reset tree with buf_12 leaves, placement seed 1
set place(seed) 1
