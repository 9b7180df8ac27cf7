# tle_lane_group, 1.1 GHz grade: floorplan settings

# Pins where release 1.0 has them
set release_pins $build/release_pins.tcl

# Extra M5 straps over the east columns, where the array edge's output
# buffers and skew registers switch every cycle at full load: sign-off read
# 0.614% at output2352 (118.5, 27.3) um with the release 1.0 grid, over the
# grade's 0.6%, with the drop rising from 2 mV in the west to 4.3 mV at the
# east edge.
set m5_bands {{84.0 118.5}}
