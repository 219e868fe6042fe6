# Committed arrangement with the hub in the middle of the slot
set clock(hub_band) slot
