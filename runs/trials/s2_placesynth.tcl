# Release 1.3 trial s2, on the flow of commit d7c554f: the layout flow unchanged, on a
# netlist synthesized with the release's placed DEF (SYNTH_FLOORPLAN_DEF
# with SYNTH_FLOORPLAN_PLACED=1), so that synthesis draws each register to
# its place in the release's detailed placement
# Run before area recovery became the flow's default
set repair(recover_power) 0
