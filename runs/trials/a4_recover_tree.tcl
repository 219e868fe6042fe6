# Release 1.3 trial a4, on the flow of commit d7c554f:
# a2's area recovery at the clock tree only, so that repair on the global
# routes can take back what the routes cost
set repair(recover_power) 100
set repair(recover_stages) {"clock tree"}
