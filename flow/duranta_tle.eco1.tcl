# duranta_tle, ECO 1: the patched registers' cones on the released top, their
# placement, clocks and chains, then spare clusters, routing of what changed,
# repair on extracted wires, fill and the final extraction
source flow/common.tcl
source flow/backend.tcl
source flow/scan.tcl
source flow/$level.tcl
source flow/$level.backend.tcl
source flow/eco1_edit.tcl
source flow/eco1_hold.tcl

# Both grades extract as sign-off does: vias at the platform's resistance,
# and the last extraction in OpenROAD from the DEF
set extraction_via_resistance 1
set final_extraction_from_def 1

# Hold cells that neither corner needs go, in both grades
set hold_spare_removal 1

read_top_libraries
read_db $build/start.odb
read_clocked_constraints
flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
eco_record_start

# Cells of the patched cones, with the old cones swept once nothing reads them
remove_fillers
global_route -start_incremental
source $::env(ECO_PLAN)
eco_sweep
global_connect

# New cells go where their connections are; start cells stay where they are
eco_place_new
eco_clock_new_flops $eco_new_flops
eco_stitch_new_flops $eco_new_flops $top_scan_chains
eco_legalize

# Spare clusters in the free rows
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
set spare_tie TIELOx1_ASAP7_75t_R
set spare_pitch 30.0
set spare_reach 25.0
if {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES)} {
    source flow/spare_cells.tcl
    set spare_plan [spare_plan $spare_mix $spare_tie $spare_pitch $spare_reach]
    spare_add_clusters $spare_plan
    global_connect
    eco_legalize
    spare_write_map $build/spare_map.tsv
}
global_route -end_incremental
eco_clear_touched_wires

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/eco1_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
require_clean_route $build/eco1_route_drc.rpt

# Every endpoint at both corners on extracted wires; repair may act on any
# path that misses, with start cells held in place
eco_extract eco1_routed
report_backend_paths eco1_routed
report_backend_stage eco1_routed

# Hold chains into the partitions' pins stay as they are: the partition's
# budgets hold those pins to the arrival that the chains give, which the top's
# timing through the partition's model does not see (removing them put 12
# chain inputs of u_group3 up to 21.7 ps before their budget on the 1.0 GHz
# grade)
rename hold_chains hold_chains_of_level
proc hold_chains {} {
    set kept {}
    foreach chain [hold_chains_of_level] {
        set into_partition 0
        foreach iterm [[[cell_output [lindex $chain 0 end]] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set into_partition 1 }
        }
        if {!$into_partition} { lappend kept $chain }
    }
    return $kept
}

# Flat timing launches the inputs from a reference register up to 45 ps later
# than the top's own (u_group2 at SS, 1.1 GHz grade), and the new flops behind
# the descriptor and R inputs missed it by 1.7 ps without this: their setup
# keeps 25 ps more in hand in the ECO's repair. At 50 ps the setup repair took
# out the hold cell of the descriptor check, and FF hold missed by 5.6 ps.
set eco_flat_offset 25
set_clock_uncertainty -setup [expr {30 + $eco_flat_offset}] [lmap name $eco_new_flops { sta::find_pin $name/CLK }]

global_route -start_incremental
set signatures [eco_net_signatures]
if {[info exists hold_spare_removal]} {
    remove_spare_hold_cells $eco_hold_margin
    trim_hold_chains $eco_hold_margin
}
eco_hold_start_cells
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells $hold_cells]
keep_from_hold_repair
repair_timing -hold -hold_margin $eco_hold_margin {*}[top_step_options hold]
release_after_hold_repair
set_dont_use [get_lib_cells $hold_cells]

# A second setup round may resize what hold repair left, but not take out its
# hold cells
set new_hold_cells {}
foreach inst [$block getInsts] {
    if {[is_hold_cell $inst] && ![dict exists $eco_start [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend new_hold_cells $inst
    }
}
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin
unset_case_analysis [get_ports scan_en]
foreach inst $new_hold_cells { $inst setDoNotTouch 0 }
detailed_placement
eco_release_start_cells
global_route -end_incremental
eco_touch_changed $signatures
eco_clear_touched_wires
detailed_route -output_drc $build/eco1_repair_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $build/eco1_antenna.rpt
require_clean_route $build/eco1_repair_drc.rpt

filler_placement $fill_cells
global_connect
check_placement
eco_report_changes $build/eco1_changes.txt

save_stage final
write_verilog $build/final.v

eco_extract final
report_clock_skew -scene slow
report_clock_skew -scene fast
report_backend_paths final
report_backend_stage final
set_case_analysis 0 [get_ports scan_en]
report_backend_paths final_func
report_backend_stage final_func
