# The 100 MHz grade: synthesis at 12.0 ns, layout at 10.0 ns, placement seed 1
set place(seed) 1
