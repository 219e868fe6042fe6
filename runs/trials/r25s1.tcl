# The release flow on placement seed 1, through the ECO stage
set place(seed) 1
