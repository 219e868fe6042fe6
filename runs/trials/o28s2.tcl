# Release 1.3 outline step o28s2, on the flow of commit d7c554f: release 1.2's arrangement at
# 28% starting utilization (28.1%), placement seed 2
set place(seed) 2
# Run before area recovery became the flow's default
set repair(recover_power) 0
