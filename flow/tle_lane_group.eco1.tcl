# tle_lane_group, release 1.2: spare clusters on the released final layout
source flow/common.tcl
source flow/backend.tcl
source flow/spare_cells.tcl
source flow/$level.tcl
source flow/$level.backend.tcl

# Both grades extract as the 1.1 GHz grade does, with the platform's via
# resistance on the cut layers
set extraction_via_resistance 1

# Timing of one mode on named parasitics, with scenes of its own, as
# sign-off reads the mode (scan_en held at 0 in the functional one). A new
# mode drops the session's first one, so this runs once the layout is done.
proc time_mode {name mode parasitics} {
    unset -nocomplain ::scan_free
    read_sdc -mode $name $::env(CONSTRAINTS_DIR)/$::level.$mode.sdc
    define_scene ${name}_slow -mode $name -liberty [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] -spef $parasitics
    define_scene ${name}_fast -mode $name -liberty [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)] -spef $parasitics
    set line "$name:"
    set misses 0
    foreach scene {slow fast} {
        report_checks -path_delay max -scene ${name}_$scene -group_path_count 10 -format full_clock_expanded \
            > $::build/${name}_setup_$scene.rpt
        report_checks -path_delay min -scene ${name}_$scene -group_path_count 10 -format full_clock_expanded \
            > $::build/${name}_hold_$scene.rpt
        set setup [worst_slack -max -scene ${name}_$scene]
        set hold [worst_slack -min -scene ${name}_$scene]
        append line [format " %s setup %.1f tns %.1f hold %.1f tns %.1f" $scene $setup \
            [total_negative_slack -max -scene ${name}_$scene] $hold [total_negative_slack -min -scene ${name}_$scene]]
        if {$setup < 0 || $hold < 0} { incr misses }
    }
    puts $line
    return $misses
}

# Route the touched nets, fill the gaps and write the final database. The
# route must end clean, as the released flow's does.
proc finish_eco {} {
    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $::build/eco1_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    check_antennas -report_file $::build/eco1_antenna.rpt
    if {![file exists $::build/eco1_drc.rpt] || [file size $::build/eco1_drc.rpt] > 0} {
        error "route: the router left violations, listed in $::build/eco1_drc.rpt"
    }
    puts "route: no violations left in $::build/eco1_drc.rpt"

    filler_placement -prefix FILLER_ECO1_ $::fill_cells
    global_connect
    check_placement

    # Saved ahead of extraction, which drops the router's patches
    save_stage final
    write_verilog $::build/final.v

    extract_layout
    write_spef $::build/final.spef
    read_spef -corner slow $::build/final.spef
    read_spef -corner fast $::build/final.spef
}

read_corner_libraries
read_db $build/start.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set start_fill 0
foreach inst [$block getInsts] { if {[[$inst getMaster] isFiller]} { incr start_fill } }

# The start as this extraction reads it
extract_layout
write_spef $build/eco1_before.spef
read_spef -corner slow $build/eco1_before.spef
read_spef -corner fast $build/eco1_before.spef
read_clocked_constraints
report_backend_stage eco1_before

# Each cluster holds at least two of each common gate, a 2-input mux and two
# scan flops of the design's own type, on two tie cells. The kit has no
# 2-input mux, so AO22x1 stands in for one, its select through one of the
# cluster's inverters.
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
set plan [spare_plan $spare_mix $spare_tie $spare_pitch $spare_reach]

# Fill goes only where a spare cell lands. The new cells are legalized with
# every start cell locked, fill included.
spare_remove_fill $plan
global_route -start_incremental
spare_add_clusters $plan
global_connect
set states [spare_hold_start]
detailed_placement
spare_release_start $states
global_route -end_incremental

finish_eco
report_backend_stage eco1_final
spare_write_map $build/spare_map.tsv

# Repair only where the flow's own timing misses, with the start cells
# locked. Repair needs room, so all fill goes and comes back.
if {[worst_slack -max -scene slow] < 0 || [worst_slack -max -scene fast] < 0 ||
    [worst_slack -min -scene slow] < 0 || [worst_slack -min -scene fast] < 0} {
    puts "eco1: the flow's timing misses, so the misses are repaired"
    remove_fillers
    global_route -start_incremental
    set states [spare_hold_start]
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $eco_hold_margin {*}[step_options hold]
    set_dont_use [get_lib_cells $hold_cells]
    detailed_placement
    spare_release_start $states
    global_route -end_incremental
    finish_eco
    report_backend_stage eco1_repaired
}

set fill 0
set spares 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} { incr fill }
    if {[string match spare_* [$inst getName]]} { incr spares }
}
puts "eco1: $spares spare cells, fill $start_fill at the start and $fill now"

# Both modes at both corners, on the start's parasitics and on the final ones
read_spef -name eco1_before $build/eco1_before.spef
read_spef -name eco1_final $build/final.spef
time_mode eco1_before_func func eco1_before
time_mode eco1_before_shift shift eco1_before
set misses [expr {[time_mode eco1_final_func func eco1_final] + [time_mode eco1_final_shift shift eco1_final]}]
if {$misses > 0} { error "eco1: $misses scenes of the final layout miss" }
