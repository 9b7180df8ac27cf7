# tle_lane_group: fill, extraction, timing on the extracted wires, netlist
source flow/common.tcl
source flow/backend.tcl
source flow/$level.tcl
source flow/$level.backend.tcl

read_corner_libraries
read_db $build/route.odb

# Fill every gap in the rows; the taps stay where they are
filler_placement $fill_cells
global_connect
check_placement

# Saved ahead of extraction, which drops the router's patches
save_stage finish
write_verilog $build/finish.v

extract_layout
write_spef $build/finish.spef
read_spef -corner slow $build/finish.spef
read_spef -corner fast $build/finish.spef
read_clocked_constraints
report_backend_paths finish
report_backend_stage finish
