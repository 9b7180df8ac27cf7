# duranta_tle: group gates at the clock root, clock trees, repair at both corners
source flow/common.tcl
source flow/backend.tcl
source flow/$level.tcl
source flow/$level.backend.tcl

read_top_libraries
read_db $build/placed.odb
read_backend_constraints
flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Sign-off wants a buffer at every port that switches; the edge_* buffers
# land in the strip east of the partitions
buffer_ports -buffer_cell $port_buffer_cell
detailed_placement

# Each enable flop, and the inverter after its QN, beside its gate
dict for {group parts} [group_gates] {
    lassign $parts gate flop between
    set box [$gate getBBox]
    set x [microns [$box xMin]]
    foreach inst [concat $between [list $flop]] {
        lassign [free_site [$inst getMaster] [expr {$x - [microns [[$inst getMaster] getWidth]]}] \
            [microns [$box yMin]]] left bottom orient
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        set x [microns $left]
    }
    foreach inst [concat [list $flop] $between] { $inst setDoNotTouch 1 }
    puts [format "cts: group %d gate %s, enable %s, %d cells between" $group [$gate getName] [$flop getName] \
        [llength $between]]
}

# SRAM clock pins off, so that the builder balances registers alone
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin
    $pin disconnect
}

# Trees: the partitions' clock pins count with the insertion delay of their views
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[step_options clock_tree]
report_cts -out_file $build/cts.rpt

# Each landing SRAM takes its clock through a buffer of its own from the net
# above the leaf of its nearest free-running register, so that it sees the
# clock when its neighbours do and adds no load to their leaf
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![ungated_clock $clock clk]} continue
    lappend registers [list $clock {*}[lrange [$clock getAvgXY] 1 2]]
}
foreach pin $sram_clocks {
    lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
    set best ""
    set distance 1e18
    foreach register $registers {
        lassign $register clock x y
        set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$d < $distance} { set distance $d; set best $clock }
    }
    set leaf [driver_of_net [$best getNet]]
    $pin connect [[$leaf findITerm A] getNet]

    # Into the pin channel, clear of the keep-out
    set sram [[$pin getInst] getName]
    set macro_box [[$pin getInst] getBBox]
    set outward [expr {$pin_x > [$macro_box xCenter] ? 1 : -1}]
    set x [expr {[microns $pin_x] + $outward * ($macro_halo + 1.0)}]
    insert_buffer -load_pins [get_pins $sram/clk] -buffer_cell $sram_clock_cell \
        -location [list $x [microns $pin_y]] -buffer_name sram_clock_buffer -net_name sram_clock
    puts [format "cts: %s from above %s, %.1f um away" $sram [$leaf getName] [microns $distance]]
}
detailed_placement

# Port budgets follow the tree from here on
read_clocked_constraints
flow_constraints
estimate_parasitics -placement
foreach scene {slow fast} {
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend partitions [format "%s %s" [$inst getName] [clock_pin_arrival [$inst findITerm clk] $scene]]
        }
    }
    puts [format "cts: %s mean register arrival %.1f; macro clock pins %s" $scene \
        [mean_clock_arrival clk $scene] [join $partitions ", "]]
}
report_clock_skew -scene slow
report_backend_paths tree
report_backend_stage tree

# Repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
keep_from_hold_repair
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}[top_step_options hold]
release_after_hold_repair
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement

estimate_parasitics -placement
report_backend_paths cts
report_backend_stage cts
save_stage cts
