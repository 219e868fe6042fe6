# The 100 MHz grade baseline: release 1.3 flow at 10.0 ns, placement seed 1
set place(seed) 1
