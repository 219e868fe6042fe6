# Slot tier at the south, beside the APB and vertex pins, wide margins, microcode port 1 to the north margin
set_thread_count 4
set floorplan(utilization) 0.26
set floorplan(north_tier)  {bank0 FS ucode_hi N bank1 S}
set floorplan(middle_tier) {bank2 N ucode_lo N bank3 FN}
set floorplan(south_tier)  {ibuf FS slot - obuf FS}
set floorplan(north_spaces)  {30 * * 30}
set floorplan(middle_spaces) {30 * * 30}
set floorplan(south_spaces)  {30 0 0 30}
set floorplan(command_pins) {channel_b 40}
set floorplan(vertex_pins) {south_margin 60}
