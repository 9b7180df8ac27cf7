# tle_lane_group, 1.1 GHz grade: floorplan settings

# Pins where release 1.0 has them
set release_pins $build/release_pins.tcl
