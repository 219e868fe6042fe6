# Release 1.3 trial s1, on the flow of commit d7c554f: the layout flow unchanged, on a
# netlist synthesized with the release's floorplan DEF (SYNTH_FLOORPLAN_DEF),
# so that synthesis places its rough placement in the die, round the
# macros and towards the pins
# Run before area recovery became the flow's default
set repair(recover_power) 0
