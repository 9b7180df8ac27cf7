# duranta_tle: last repairs on the routed top, timed on extracted wires
source flow/common.tcl
source flow/backend.tcl
source flow/$level.tcl
source flow/$level.backend.tcl

read_top_libraries
read_db $build/route.odb
read_clocked_constraints
flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global routing prices the group trunks' long wires well above their
# extraction, so hold repair there pads the scan inputs of the lower
# partitions by up to 70 ps more than they need, which setup then misses.
# Both repairs run again here on the extracted wires, setup in the
# functional mode as sign-off reads it.
extract_layout
write_spef $build/eco_before.spef
read_spef -corner slow $build/eco_before.spef
read_spef -corner fast $build/eco_before.spef
set_case_analysis 0 [get_ports scan_en]
report_backend_paths eco_before
report_backend_stage eco_before

global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells $hold_cells]
keep_from_hold_repair
repair_timing -hold -hold_margin $eco_hold_margin {*}[top_step_options hold]
release_after_hold_repair
set_dont_use [get_lib_cells $hold_cells]
if {[info exists hold_spare_removal]} {
    remove_spare_hold_cells $eco_hold_margin
    unset_dont_use [get_lib_cells $hold_cells]
    keep_from_hold_repair
    repair_timing -hold -hold_margin $eco_hold_margin {*}[top_step_options hold]
    release_after_hold_repair
    set_dont_use [get_lib_cells $hold_cells]
}
if {[info exists clock_arrival_targets]} {
    hold_clock_arrival $clock_arrival_targets $clock_delay_cells
}
detailed_placement

# Spare clusters in the free rows, for later changes of the metal layers
# alone: each cluster's inputs are tied low and its flops are on no chain
source flow/spare_cells.tcl
set spare_mix {
    inv   INVx1_ASAP7_75t_R   4
    buf   BUFx2_ASAP7_75t_R   4
    nand2 NAND2x1_ASAP7_75t_R 3
    nor2  NOR2x1_ASAP7_75t_R  3
    aoi22 AOI22x1_ASAP7_75t_R 1
    oai22 OAI22x1_ASAP7_75t_R 1
    xor2  XOR2x1_ASAP7_75t_R  1
    mux2  AO22x1_ASAP7_75t_R  1
    sdfh  SDFHx1_ASAP7_75t_R  2
}
set spare_plan [spare_plan $spare_mix TIELOx1_ASAP7_75t_R 30.0 25.0]
spare_add_clusters $spare_plan
global_connect
detailed_placement
spare_write_map $build/spare_map.tsv
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $build/eco_antenna.rpt

require_clean_route $build/eco_drc.rpt

estimate_parasitics -global_routing
report_backend_stage eco
save_stage eco
