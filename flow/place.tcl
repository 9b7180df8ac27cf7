# Global placement, scan stitching, repair and detailed placement of one level
source flow/common.tcl
source flow/scan.tcl
source flow/$level.tcl

read_libraries
read_db $build/floorplan.odb
read_constraints
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density
report_stage global

# Chains by location, then a fresh placement round for the new nets
scan_stitch $scan_chains $scan_max_length
global_placement -timing_driven -incremental -density $place_density

# Repair: scan_en gets its buffer tree here
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/place_setup.rpt
report_stage placed
save_stage placed
write_verilog $build/placed.v

# Functional paths alone, with scan held off as in sign-off's func mode
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/place_func.rpt
report_stage functional
