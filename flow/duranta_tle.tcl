# duranta_tle: floorplan, pin and scan settings

# Floorplan: an L-shaped die whose south-west quadrant is left for the
# network-on-chip. Sizes are on the 0.432 um and 2.16 um steps of the partition.
set die_width 312.336
set die_height 520.56
set notch_width 156.384
set notch_height 261.36
set core_margin_x 0.432
set core_margin_y 2.16
set macro_master fakeram7_64x256
set partition_master tle_lane_group
set macro_halo 2.0
set pin_channel 16.0
set partition_channel 10.8
set edge_strip 6.048
set spine_strip 30.24

# Grid, routing and placement
set power_grid flow/power_top.tcl
set supply_top_layer M9

# Bumps: a 50 um grid centred on the die, VDD and VSS in a checkerboard, each
# fed over its 16 um pad. The M8 and M9 pairs are centred under every bump
# row and column, eight pairs to a bump pitch, so that each pad lands on three
# straps of its net. The straps are at the layers' 2 um width limit, and the
# deck's 1 um spacing for long edges sets the pitch.
set bump_pitch 50.0
set bump_pad 16.0
set bump_origin {31.168 35.28}
set bump_columns 6
set bump_rows 10
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch 6.25

# M7 straps over the partitions at half the core's pitch, and no bands of
# extra core straps
set partition_m7_pitch 2.7
set m7_bands {}
set signal_layers M2-M7
set pin_layer M4
set pin_layers {M4 M5}
set place_density 0.55

# SRAM figures of the specification when enabled (mW), for the floorplan IR
set staging_sram_mw 2.5
set landing_sram_mw 6.0

# Pins: the array edge leaves east, descriptors and AXI4 enter from the west
# above the notch, the scan ports of groups 2 and 3 from the south below
# their partitions, everything else from the north. From the north edge the
# wire down to group 3 alone took more than a scan port's functional budget.
set east_ports {edge_valid* edge_data*}
set west_ports {desc_* m_axi_*}
set south_scan_groups {2 3}

# Every signal pin where releases 1.0 to 1.3 have it, in both grades, which
# the parent's routes to the block expect
set release_pins flow/duranta_tle.pins.tcl

set partition_chains 13

# Clock root above the spine strip, with the group gates just below it
set clock_root_x [expr {$notch_width + $spine_strip / 2}]
set group_gate_y 512.0
set group_gate_pitch 6.0
set group_gate_cell ICGx8DC_ASAP7_75t_R

# Scan: {clock count first_chain}; the partitions' chains pass through
set scan_chains {{clk 8 0} {ring_clk 1 8}}
set scan_max_length 1000

# Targets of the floorplan check
set min_placed_utilization 0.45
set max_placed_utilization 0.65
set max_slvt_share 0.32

proc initialize_block {} {
    set mx $::core_margin_x
    set my $::core_margin_y
    set w $::die_width
    set h $::die_height
    set nw $::notch_width
    set nh $::notch_height
    set die [list 0 $nh $nw $nh $nw 0 $w 0 $w $h 0 $h]
    set core [list $mx [expr {$nh + $my}] [expr {$nw + $mx}] [expr {$nh + $my}] [expr {$nw + $mx}] $my \
                  [expr {$w - $mx}] $my [expr {$w - $mx}] [expr {$h - $my}] $mx [expr {$h - $my}]]
    puts [format "floorplan: die %.3f x %.3f um less a %.3f x %.3f um notch" $w $h $nw $nh]
    initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
}

# The database keeps the core's bounding box, so the notch comes off here
proc core_area {} {
    set core [[ord::get_db_block] getCoreArea]
    expr {[microns [$core dx]] * [microns [$core dy]] - $::notch_width * $::notch_height}
}

proc masters_named {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} { lappend found $inst }
    }
    return $found
}

proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# Partitions stacked along the east edge, group 0 at the north, with the
# edge-port strip east of them and the spine strip west of them
proc place_partitions {} {
    set master [[ord::get_db] findMaster $::partition_master]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set column [expr {4 * $height + 3 * $::partition_channel}]
    set room [expr {$::die_height - 2 * $::core_margin_y - $column}]
    if {$room < 0} { error "partition column of $column um does not fit" }
    set bottom [expr {$::core_margin_y + [snap [expr {$room / 2}] 2.16]}]
    set x [expr {$::die_width - $::core_margin_x - $::edge_strip - $width}]
    if {$x - $::notch_width < $::spine_strip - 1e-6} { error "no room for the spine strip west of the partitions" }
    foreach inst [masters_named $::partition_master] {
        set name [$inst getName]
        if {![regexp {(\d+)$} $name -> group]} { error "partition name not understood: $name" }
        set y [expr {$bottom + (3 - $group) * ($height + $::partition_channel)}]
        place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
        $inst setPlacementStatus FIRM
    }
}

# Landing buffer: two pairs of 64x256 SRAMs in the north-west quadrant, each
# pair facing a pin channel (MY then R0), pair 0 above pair 1
proc place_landing_buffer {} {
    set master [[ord::get_db] findMaster $::macro_master]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set gap 21.6
    set east [expr {$::notch_width - 10.8}]
    set columns [list [snap [expr {$east - 2 * $width - $::pin_channel}] 0.432] \
                     [snap [expr {$east - $width}] 0.432]]
    set block_height [expr {2 * $height + $gap}]
    set quadrant [expr {$::die_height - $::core_margin_y - $::notch_height}]
    set bottom [snap [expr {$::notch_height + ($quadrant - $block_height) / 2}] 2.16]
    set rows [list [snap [expr {$bottom + $height + $gap}] 2.16] $bottom]
    foreach inst [masters_named $::macro_master] {
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp {pair(\d)\D*?half(\d)} $name -> pair half]} {
            error "landing SRAM name not understood: $name"
        }
        place_macro -macro_name [$inst getName] \
            -location [list [lindex $columns $half] [lindex $rows $pair]] \
            -orientation [lindex {MY R0} $half]
        $inst setPlacementStatus FIRM
    }
}

proc place_block_macros {} {
    place_partitions
    place_landing_buffer
}

proc pin_side {name} {
    foreach pattern $::east_ports { if {[string match $pattern $name]} { return east } }
    foreach pattern $::west_ports { if {[string match $pattern $name]} { return west } }
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} {
        set top_chains [tcl::mathop::+ {*}[lmap entry $::scan_chains { lindex $entry 1 }]]
        set group [expr {($chain - $top_chains) / $::partition_chains}]
        if {$chain >= $top_chains && $group in $::south_scan_groups} { return south }
    }
    return north
}

proc place_block_pins {} {
    if {[info exists ::release_pins]} {
        source $::release_pins
        place_group_gates
        return
    }
    set sides {east {} west {} north {} south {}}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        dict lappend sides [pin_side [$bterm getName]] [$bterm getName]
    }
    set_io_pin_constraint -pin_names [dict get $sides east] -region right:*
    set_io_pin_constraint -pin_names [dict get $sides west] -region left:$::notch_height-$::die_height
    set_io_pin_constraint -pin_names [dict get $sides north] -region top:*
    set_io_pin_constraint -pin_names [dict get $sides south] -region bottom:$::notch_width-$::die_width
    place_pin -pin_name clk -layer M5 -location [list $::clock_root_x $::die_height] -force_to_die_boundary
    place_pins -hor_layers $::pin_layer -ver_layers M5
    place_group_gates
}

# The first free run of sites for a master in the row at y, from x outwards
proc free_site {master x y} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [$master getWidth]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [microns [$box yMin]] || $y >= [microns [$box yMax]]} continue
        set site [[$row getSite] getWidth]
        set taken {}
        foreach inst [$block getInsts] {
            if {![$inst isPlaced]} continue
            set other [$inst getBBox]
            if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} continue
            lappend taken [list [$other xMin] [$other xMax]]
        }
        set start [expr {[$box xMin] + round((round($x * $dbu) - [$box xMin]) / double($site)) * $site}]
        for {set step 0} {$step < 400} {incr step} {
            foreach sign {1 -1} {
                set left [expr {$start + $sign * $step * $site}]
                if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
                set clear 1
                foreach span $taken {
                    if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} { set clear 0; break }
                }
                if {$clear} { return [list $left [$box yMin] [$row getOrient]] }
            }
        }
    }
    error "no free site near $x $y"
}

# The four group gates side by side under the clock port, group 0 to the
# west, sized up for the trunks to the partitions; their enable flops join
# them after placement
proc place_group_gates {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![regexp {^u_gate(\d)/} [$inst getName] -> group]} continue
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        $inst swapMaster [[ord::get_db] findMaster $::group_gate_cell]
        set x [expr {$::clock_root_x + ($group - 1.5) * $::group_gate_pitch}]
        lassign [free_site [$inst getMaster] $x $::group_gate_y] left bottom orient
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        puts [format "clock: %s at %.3f %.3f" [$inst getName] [microns $left] [microns $bottom]]
    }
}

# Partitions in R0, stacked along the east edge in group order with channels
# of at most 12 um; landing SRAMs in R0 or MY
proc check_block_macros {macros} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set strip [expr {round(($::edge_strip + $::core_margin_x) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set limit [expr {round(12.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set partitions {}
    set srams_ok 1
    set count 0
    foreach inst $macros {
        set master [[$inst getMaster] getName]
        if {$master eq $::partition_master} {
            regexp {(\d+)$} [$inst getName] -> group
            dict set partitions $group $inst
        } elseif {$master eq $::macro_master} {
            incr count
            if {[$inst getOrient] ni {R0 MY}} { set srams_ok 0 }
        }
    }
    set column_ok [expr {[dict size $partitions] == 4}]
    set widest 0
    for {set group 0} {$column_ok && $group < 4} {incr group} {
        set box [[dict get $partitions $group] getBBox]
        if {[[dict get $partitions $group] getOrient] ne "R0" || [$die xMax] - [$box xMax] != $strip} { set column_ok 0 }
        if {$group > 0} {
            set channel [expr {[[[dict get $partitions [expr {$group - 1}]] getBBox] yMin] - [$box yMax]}]
            set widest [expr {max($widest, $channel)}]
            if {$channel <= 0 || $channel > $limit} { set column_ok 0 }
        }
    }
    list [expr {$column_ok && $srams_ok && $count == 4}] \
        "[dict size $partitions] partitions [expr {$column_ok ? "stacked" : "out of place"}], widest channel [microns $widest] um, $count landing SRAMs [expr {$srams_ok ? "R0 or MY" : "turned"}]"
}

# The speed grade's own settings, if any
grade_settings duranta_tle
