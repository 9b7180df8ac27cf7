# duranta_tle: detailed route and antenna check
source flow/common.tcl
source flow/backend.tcl
source flow/$level.tcl
source flow/$level.backend.tcl

read_top_libraries
read_db $build/grt.odb
read_clocked_constraints
flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

# ASAP7 has no antenna rules, so this stays a check
set antennas [check_antennas -report_file $build/route_antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
}

require_clean_route $build/route_drc.rpt

estimate_parasitics -global_routing
report_backend_stage route
save_stage route
