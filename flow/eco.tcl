# ECO on the filled, routed level: the last misses, then the final database
source flow/common.tcl
source flow/backend.tcl
source flow/$level.tcl
source flow/$level.backend.tcl

read_corner_libraries
read_db $build/finish.odb
read_spef -corner slow $build/finish.spef
read_spef -corner fast $build/finish.spef
read_clocked_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
report_backend_stage eco_before

# Cells move and change only where a miss is; the router then mends the
# nets that they touched
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin {*}[step_options hold]
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $build/eco_antenna.rpt

filler_placement $fill_cells
global_connect
check_placement

save_stage final
write_verilog $build/final.v

extract_layout
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
report_backend_paths final
report_backend_stage final
