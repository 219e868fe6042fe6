# The 100 MHz grade: release 1.3 flow at 10.0 ns with the respin registers placed beside their logic and six flops a gate copy, placement seed 2
set place(seed) 2
