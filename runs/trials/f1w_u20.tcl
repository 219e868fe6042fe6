# Slot at the east end of the middle tier, between the two microcode macros, wide margins
set_thread_count 4
set floorplan(utilization) 0.20
set floorplan(north_tier)  {bank0 FS bank1 FS ucode_hi S}
set floorplan(middle_tier) {bank2 N bank3 N slot -}
set floorplan(south_tier)  {ibuf FS obuf N ucode_lo FN}
set floorplan(north_spaces)  {30 * 14 30}
set floorplan(middle_spaces) {30 30 0 0}
set floorplan(south_spaces)  {30 * 14 30}
set floorplan(command_pins) {channel_b 40}
set floorplan(vertex_pins) {south_margin 60}
