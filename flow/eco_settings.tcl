# Settings of the routed-design ECO

# Margins of the repair on extracted wires, in percent of each limit
set eco(slew_margin) 5
set eco(cap_margin) 5
