# Reset tree baseline, the flow as it stands
set place(seed) 1
