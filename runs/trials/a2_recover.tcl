# Release 1.3 trial a2, on the flow of commit d7c554f:
# cells on all paths with slack sized down after setup repair at the tree
# and on the global routes, the respin's cones held
set repair(recover_power) 100
