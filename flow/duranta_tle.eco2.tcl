# duranta_tle, ECO 2: spare cells of release 1.2 joined to the logic on its
# routed top, the changed nets routed within the allowed layers, every cell
# and the fill left in place, and the extraction and timing as sign-off does
# them
source flow/common.tcl
source flow/backend.tcl
source flow/scan.tcl
source flow/$level.tcl
source flow/$level.backend.tcl
source flow/eco1_edit.tcl
source flow/eco2_edit.tcl

set extraction_via_resistance 1
set final_extraction_from_def 1

# Ends behind desc_valid's hold chain, the descriptor check and the error tag
set eco2_ends {
    u_desc_queue/count[0]$_SDFFE_PP0P_/D
    u_desc_queue/count[1]$_SDFFE_PP0P_/D
    u_desc_queue/count[2]$_SDFFE_PP0P_/D
    u_desc_queue/write_index[0]$_SDFFE_PP0P_/D
    u_desc_queue/bad_event$_SDFF_PP0_/D
    u_regs/error_tag_valid$_SDFFE_PP0P_/D
    u_regs/error_tag_overrun$_SDFFE_PP0P_/D
    u_regs/error_tag[7]$_SDFFE_PP0P_/D
}

# The start with its extracted wires. The port budgets count from the
# register that the mean arrival gives once the SPEF is read, as sign-off
# counts them.
read_top_libraries
read_db $build/start.odb
read_spef -corner slow $build/start.spef
read_spef -corner fast $build/start.spef
read_clocked_constraints
flow_constraints
puts "eco2: port budgets from [at_mean_arrival clk]"
set block [ord::get_db_block]
eco_record_start
eco2_report_ends start $eco2_ends
report_backend_stage start

# The edits, with the global router held to the allowed layers from the
# start of its incremental run
set_routing_layers -signal $::env(ECO2_LAYERS)
global_route -start_incremental
source $::env(ECO2_PLAN)
eco2_require_cells_unchanged

# Only the changed nets, guided in the allowed layers. The router keeps the
# level's own layer range, since it routes anew every net that has wire
# above its top layer.
eco_clear_touched_wires
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/eco2_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $build/eco2_antenna.rpt
require_clean_route $build/eco2_route_drc.rpt
eco2_require_cells_unchanged
eco2_write_changes $build/eco2_changes.txt

save_stage final
write_verilog $build/final.v

# Extraction from the DEF, then the budgets again from the new arrivals
eco_extract final
read_clocked_constraints
flow_constraints
puts "eco2: port budgets from [at_mean_arrival clk]"
eco2_report_ends final $eco2_ends
report_clock_skew -scene slow
report_clock_skew -scene fast
report_backend_paths final
report_backend_stage final
set_case_analysis 0 [get_ports scan_en]
report_backend_paths final_func
report_backend_stage final_func
