# The 100 MHz grade with the version table's enables registered (J1), placement seed 2
set place(seed) 2
