# Settings that only the respin stage reads

# A driver of the smallest drives reaches its first stop over this span at
# most, in um: color_over_one's nor3b_1 read 1.09 ns of slew at the slow
# corner over 82 um to the flag's or2 on run r24's routed design, against
# the 0.5 ns limit.
set respin(weak_drivers) {__[a-z0-9]+_[01]$}
set respin(weak_first_span) 30.0

# Nets of the chain that carries the status handshake's take signal to the
# flag's mux. Beside color_over_one, the status register's bit 3 lay about
# 1 mm from the handshake on run r24's routed design, and the take net read
# 1.42 ns of slew at the mux.
set respin(take_repeat_net) {u_apb.status_take_repeat\[%d\]}

# Nets of the chains that carry a product bit's ungated value to scan data
# pins that repair's repeaters fed, where the pins lie past a stretch
set respin(scan_repeat_net) {u_array.scan_repeat\[%d\]}
