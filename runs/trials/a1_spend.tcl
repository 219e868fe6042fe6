# Release 1.3 trial a1, on the flow of commit d7c554f:
# placement and setup repair give the slack beyond their target to area
set recovery(spend_slack) 1
# Run before area recovery became the flow's default
set repair(recover_power) 0
