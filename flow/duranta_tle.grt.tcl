# duranta_tle: global route, repair on its wires
source flow/common.tcl
source flow/backend.tcl
source flow/$level.tcl
source flow/$level.backend.tcl

read_top_libraries
read_db $build/cts.odb
read_clocked_constraints
flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $share
}

# First route, with its congestion kept for the record
global_route -congestion_report_file $build/grt_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_backend_paths grt_first
report_backend_stage grt_first

# Repair on the routed wires
set options [top_step_options repair]
if {[llength $options]} { set_opt_config {*}$options }
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
keep_from_hold_repair
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}[top_step_options hold]
release_after_hold_repair
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion.rpt

check_placement
estimate_parasitics -global_routing
report_clock_skew -scene slow
report_backend_paths grt
report_backend_stage grt
save_stage grt
