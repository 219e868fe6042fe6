# Release 1.2 trial b65, run at commit 9edee52 (the flow of trial t1)
set floorplan(band_density) {channel_b 65}
