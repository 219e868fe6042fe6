# Release 1.3 trial o28hs1, on the flow of commit d7c554f: release 1.2's 28.1% floorplan with
# channel A's share of the free height raised from 105 to 115 out of the
# north margin's 45, as in o29hs1 to o29hs3, placement seed 1
set floorplan(band_heights) {35 115 130 60}
set place(seed) 1
# Run before area recovery became the flow's default
set repair(recover_power) 0
