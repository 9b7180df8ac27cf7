# tle_lane_group: clock trees, staging SRAMs on the trunk, repair at both corners
source flow/common.tcl
source flow/scan.tcl
source flow/backend.tcl
source flow/$level.tcl
source flow/$level.backend.tcl

read_corner_libraries
read_db $build/placed.odb
read_backend_constraints
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# Sign-off wants a buffer at every port that switches
buffer_ports -buffer_cell $port_buffer_cell
detailed_placement

# SRAM clock pins off, so that the builder balances registers alone
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict lappend sram_clocks [[$pin getNet] getName] $pin
    $pin disconnect
}

# Trees
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[step_options clock_tree]
report_cts -out_file $build/cts.rpt
scan_reorder_by_leaf $scan_chains

# The net that the tree's root buffer drives, right behind the clock port
proc clock_trunk {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { return [[$inst findITerm Y] getNet] }
    }
}

# Clock arrival at a pin, midway between early and late as for the port budgets
proc clock_arrival_at {pin scene} {
    sta::with_output_to_variable text { report_arrival -scene $scene [get_pins $pin] }
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    expr {($early + $late) / 2}
}

# Each set gate moves beside its SRAM row, takes its clock from the trunk and
# drives each SRAM clock pin (25 fF) through a buffer of its own. The SRAMs
# then see the clock a little before the registers, which spares hold
# buffers on their inputs (50 ps of hold) and gives the 218 ps read the time
# back.
set trunk [clock_trunk clk]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
dict for {net_name pins} $sram_clocks {
    set net [$block findNet $net_name]
    set gate ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set gate [$iterm getInst] } }
    $gate swapMaster [[ord::get_db] findMaster $clock_gate_cell]

    set gate_x 0.0
    set gate_y 0.0
    foreach pin $pins {
        $pin connect $net
        lassign [$pin getAvgXY] found pin_x pin_y
        set gate_x [expr {$gate_x + [microns $pin_x] / [llength $pins]}]
        set gate_y [expr {$gate_y + [microns $pin_y] / [llength $pins]}]

        # Into the pin channel, clear of the keep-out
        set macro_box [[$pin getInst] getBBox]
        set outward [expr {$pin_x > [$macro_box xCenter] ? 1 : -1}]
        set x [expr {[microns $pin_x] + $outward * ($macro_halo + 1.0)}]
        set y [expr {min(max([microns $pin_y], [microns [$core yMin]] + 1.0), [microns [$core yMax]] - 1.0)}]
        set sram [[$pin getInst] getName]
        insert_buffer -load_pins [get_pins $sram/clk] -buffer_cell $clock_leaf_cell -location [list $x $y] \
            -buffer_name sram_clock_buffer -net_name sram_clock
    }
    set gate_y [expr {$gate_y > [microns [$core yCenter]] ? $gate_y - 4.0 : $gate_y + 4.0}]
    $gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]

    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $trunk
    puts [format "cts: %s at %.1f %.1f on %s" [$gate getName] $gate_x $gate_y [$trunk getName]]
}
detailed_placement

# Port budgets follow the tree from here on
read_clocked_constraints
estimate_parasitics -placement

# The SRAM clocks against the registers
foreach scene {slow fast} {
    set sram_arrival {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend sram_arrival [format %.0f [clock_arrival_at [$inst getName]/clk $scene]]
        }
    }
    puts [format "cts: %s mean register arrival %.1f, SRAM clocks %s" $scene \
        [mean_clock_arrival clk $scene] [lsort -unique $sram_arrival]]
}
report_clock_skew -scene slow
report_backend_paths tree
report_backend_stage tree

# Repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin {*}[step_options hold]
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement

estimate_parasitics -placement
report_backend_paths cts
report_backend_stage cts
save_stage cts
