# Release 1.3 outline step o29hs3, on the flow of commit d7c554f: o29hs1 (29%, channel A at 115
# of the free height's shares) on a third placement, seed 3
set floorplan(utilization) 0.29
set floorplan(band_heights) {35 115 130 60}
set place(seed) 3
# Run before area recovery became the flow's default
set repair(recover_power) 0
