# Settings of the routed-design ECO

# Margins of the repair on extracted wires, in percent of each limit
# Sign-off's parasitics put single nets up to 30% above the flow's own
# extraction (run t2: net92640 at 27.1 fF against 21.7 fF, 0.557 ns of
# slew against 0.457 ns), so the repair keeps a fifth of each limit in hand.
set eco(slew_margin) 20
set eco(cap_margin) 20

# Rounds that route the nets of markers left by the detailed route again,
# with the nets near them, while each round lowers their count
set eco(marker_rounds) 4
# Half width in um of the window round a marker whose nets are routed again
# in the first round, growing by as much each round
set eco(marker_window) 3.0
# Markers up to which the window's nets are routed again too
set eco(window_markers) 50

# Rounds of the repair on extracted wires, the later ones only while a
# round changes a cell. Two rounds left two of the second round's own
# buffers at 0.51 ns of slew (run t8).
set eco(repair_rounds) 3

# Setup repair in the rounds. At 10.0 ns it gained 0.012 ns on extracted
# wires (run r24), but leaving it out did not keep the rounds' routing from
# crowding (run r25), so it stays on.
set eco(setup_repair) 1

# Slack that the rounds keep in hand, in ns, since their buffers lengthen
# paths that the global-route repair had closed (run t7: -0.024 ns at ss)
set eco(setup_margin) 0.05
set eco(hold_margin) 0.05

# Longest route of a net laid again, as a multiple of its pins' span or the
# span and a reach in um, whichever is longer
set eco(route_length_factor) 2.0
set eco(route_length_reach) 50.0
