# Release 1.3 outline step o29hs1, on the flow of commit d7c554f: 29% starting utilization,
# placement seed 1, with channel A's share of the free height raised from
# 105 to 115 out of the north margin's 45, since at 29% (o29s1, o29s2) most
# of the overflow stood along channel A, horizontally
set floorplan(utilization) 0.29
set floorplan(band_heights) {35 115 130 60}
set place(seed) 1
# Run before area recovery became the flow's default
set repair(recover_power) 0
