# Morwong-TNL layout flow, 100 MHz grade

# Take the mission-mode constraints
source constraints/morwong_tnl_100_func.sdc

# Free the test inputs, so that repair also meets hold on the shift paths
# and on the reset bypass. Sign-off holds them by mode instead.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 10.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en test_mode}]

# Sign-off holds scan_en and test_mode constant in every mode, so their own
# trees need no setup time at the mission clock, only the hold repair above.
set_false_path -setup -from [get_ports {scan_en test_mode}]
