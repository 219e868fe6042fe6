# Release 1.3 outline step o29s1, on the flow of commit d7c554f: release 1.2's arrangement at
# 29% starting utilization, placement seed 1
set floorplan(utilization) 0.29
set place(seed) 1
# Run before area recovery became the flow's default
set repair(recover_power) 0
