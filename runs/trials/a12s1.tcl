# The grade's RTL and flow built to the 83.3 MHz grade's constraints, placement seed 1, through the ECO stage
set place(seed) 1
