# The 100 MHz grade's candidate flow on placement seed 2, through the ECO stage
set place(seed) 2
