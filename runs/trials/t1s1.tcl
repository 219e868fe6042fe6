# The 100 MHz grade with the version table's enables registered (J1), placement seed 1
set place(seed) 1
