# Reset tree with leaves and branches kept to one band or column, placement seed 1
set place(seed) 1
