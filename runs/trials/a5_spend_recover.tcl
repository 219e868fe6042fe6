# Release 1.3 trial a5, on the flow of commit d7c554f:
# a1's slack spent on area in placement and repair, with a4's recovery at
# the clock tree
set recovery(spend_slack) 1
set repair(recover_power) 100
set repair(recover_stages) {"clock tree"}
