# Scratch session of ECO 2: every net but the changed ones is special, so
# the routers see their wires as fixed shapes, and the changed nets are
# routed within the layers that the change may use
source flow/common.tcl
source flow/backend.tcl

read_lefs
read_def $::env(ECO2_SCRATCH_DEF)
lassign [split $::env(ECO2_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(ECO2_LAYERS)
global_route -allow_congestion
detailed_route -output_drc $build/eco2_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
set violations [file size $build/eco2_route_drc.rpt]
if {$violations > 0} { error "eco2 route: the router left violations, listed in $build/eco2_route_drc.rpt" }
puts "eco2 route: no violations left, layers $::env(ECO2_LAYERS)"
write_def $::env(ECO2_ROUTED_DEF)
