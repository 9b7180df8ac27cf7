# Database edits of a functional ECO on a routed level: the planned cells and
# connections, the sweep of dead logic, placement of new cells between fixed
# start cells, clocks and chains of new flops, and the record of what changed

# Start cells by name, with their master, place and status
proc eco_record_start {} {
    set ::eco_start {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::eco_start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getPlacementStatus]]
    }
    set ::eco_added {}
    set ::eco_touched {}
    set ::eco_swept_from {}
    set ::eco_removed {}
    puts "eco: start of [dict size $::eco_start] cells"
}

proc eco_touch {net} {
    if {$net ne "NULL"} { dict set ::eco_touched [$net getName] 1 }
}

# Planned edits
proc eco_inst {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} { error "eco: cannot create $name, the name is taken" }
    lappend ::eco_added $name
}

proc eco_net {name} {
    if {[odb::dbNet_create [ord::get_db_block] $name] eq "NULL"} { error "eco: cannot create net $name" }
    eco_touch [[ord::get_db_block] findNet $name]
}

proc eco_find {kind name} {
    set object [[ord::get_db_block] find$kind $name]
    if {$object eq "NULL"} { error "eco: no [string tolower $kind] $name" }
    return $object
}

proc eco_connect {inst_name pin net_name} {
    set iterm [[eco_find Inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
    set net [eco_find Net $net_name]
    $iterm connect $net
    eco_touch $net
}

proc eco_reconnect {inst_name pin net_name} {
    set iterm [[eco_find Inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    eco_touch $old
    $iterm disconnect
    if {$old ne "NULL"} { lappend ::eco_swept_from [$old getName] }
    eco_connect $inst_name $pin $net_name
}

# Combinational cells that nothing reads any more, back from the nets that
# changed registers left, through the cones of the start
proc eco_removable {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master isFiller] || [$inst isDoNotTouch]} { return 0 }
    if {[string match TAPCELL* [$master getName]] || [string match ICG* [$master getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach other [$net getITerms] {
            if {$other ne $iterm} { return 0 }
        }
    }
    return 1
}

proc eco_sweep {} {
    set block [ord::get_db_block]
    set pending $::eco_swept_from
    while {[llength $pending]} {
        set net [$block findNet [lindex $pending end]]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL"} continue
        set driver "NULL"
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "NULL" || ![eco_removable $driver]} continue
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input eq "NULL" || [$iterm isSpecial]} continue
            eco_touch $input
            if {[$iterm isInputSignal]} { lappend pending [$input getName] }
        }
        lappend ::eco_removed [list [$driver getName] [[$driver getMaster] getName]]
        set output "NULL"
        foreach iterm [$driver getITerms] { if {[$iterm isOutputSignal]} { set output [$iterm getNet] } }
        odb::dbInst_destroy $driver
        if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            dict unset ::eco_touched [$output getName]
            odb::dbNet_destroy $output
        }
    }
    puts "eco: [llength $::eco_removed] cells of the old cones swept"
}

# Centre of an instance in database units
proc eco_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# New cells start at the mean place of their placed neighbours; nets of more
# than 40 pins (clocks, resets, enables) do not pull
proc eco_place_new {} {
    set block [ord::get_db_block]
    set placed {}
    foreach pass {1 2 3 4 5 6} {
        foreach name $::eco_added {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm isSpecial] || [llength [$net getITerms]] > 40} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    set neighbour_name [$neighbour getName]
                    if {![dict exists $::eco_start $neighbour_name] && ![dict exists $placed $neighbour_name]} continue
                    lassign [eco_centre $neighbour] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            }
            if {$count == 0} continue
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            dict set placed $name 1
        }
    }
    set unplaced {}
    foreach name $::eco_added {
        if {![dict exists $placed $name]} { lappend unplaced $name }
    }
    if {[llength $unplaced]} { error "eco: no placed neighbour for [lrange $unplaced 0 4]" }
    puts "eco: [dict size $placed] new cells placed by their connections"
}

# Start flops clocked straight from clk through the tree, for the new flops'
# clock and scan enable
proc eco_clock_peers {} {
    set peers {}
    foreach name [dict keys $::eco_start] {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || ![scan_is_flop $inst]} continue
        if {[ungated_clock [$inst findITerm CLK] clk]} { lappend peers $inst }
    }
    return $peers
}

proc eco_nearest {inst candidates} {
    lassign [eco_centre $inst] x y
    set best "NULL"
    set best_distance {}
    foreach other $candidates {
        lassign [eco_centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}

# Each new flop takes the clock leaf and scan enable of the nearest start
# flop on clk
proc eco_clock_new_flops {names} {
    set block [ord::get_db_block]
    set peers [eco_clock_peers]
    foreach name $names {
        set inst [$block findInst $name]
        set peer [eco_nearest $inst $peers]
        foreach pin {CLK SE} {
            set net [[$peer findITerm $pin] getNet]
            [$inst findITerm $pin] connect $net
            eco_touch $net
        }
        puts "eco: $name on [[[$inst findITerm CLK] getNet] getName] beside [$peer getName]"
    }
}

# Chains of the given indices, from their scan_in ports, as lists of flops
proc eco_chains {indices} {
    set block [ord::get_db_block]
    set next {}
    foreach inst [$block getInsts] {
        if {![scan_is_flop $inst]} continue
        set source [scan_source [$inst findITerm SI]]
        if {[llength $source]} { dict set next [lindex $source 1] $inst }
    }
    set chains {}
    foreach index $indices {
        set key "scan_in\[$index\]"
        set order {}
        while {[dict exists $next $key] && [llength $order] <= [dict size $next]} {
            set inst [dict get $next $key]
            lappend order $inst
            set key [$inst getName]
        }
        dict set chains $index $order
    }
    return $chains
}

# New flops join the shortest chains of the top's clk, each just ahead of the
# chain's flop nearest it, so that the lengths stay within one of each other
proc eco_stitch_new_flops {names indices} {
    set block [ord::get_db_block]
    set chains [eco_chains $indices]
    set waiting [lmap name $names { $block findInst $name }]
    while {[llength $waiting]} {
        set shortest {}
        dict for {index flops} $chains {
            if {$shortest eq {} || [llength $flops] < [llength [dict get $chains $shortest]]} { set shortest $index }
        }
        set flops [dict get $chains $shortest]
        set best {}
        set best_distance {}
        foreach inst $waiting {
            set anchor [eco_nearest $inst $flops]
            lassign [eco_centre $inst] x y
            lassign [eco_centre $anchor] ax ay
            set distance [expr {abs($ax - $x) + abs($ay - $y)}]
            if {$best_distance eq {} || $distance < $best_distance} {
                set best [list $inst $anchor]
                set best_distance $distance
            }
        }
        lassign $best inst anchor
        set waiting [lsearch -all -inline -not -exact $waiting $inst]
        set input [$anchor findITerm SI]
        set previous [$input getNet]
        eco_touch $previous
        $input disconnect
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_[$inst getName]"]
        }
        $input connect [$output getNet]
        eco_touch [$output getNet]
        set position [lsearch -exact $flops $anchor]
        dict set chains $shortest [linsert $flops $position $inst]
        puts "eco: [$inst getName] on chain $shortest ahead of [$anchor getName]"
    }
    dict for {index flops} $chains { puts "eco: chain $index holds [llength $flops] flops" }
}

# Legalize the cells that are not the start's, with every start cell held
proc eco_hold_start_cells {} {
    set block [ord::get_db_block]
    dict for {name record} $::eco_start {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "FIXED"} {
            $inst setPlacementStatus FIRM
        }
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend ::eco_held $inst
        }
    }
}

proc eco_release_start_cells {} {
    set block [ord::get_db_block]
    dict for {name record} $::eco_start {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        $inst setPlacementStatus [lindex $record 3]
    }
    foreach inst $::eco_held { $inst setDoNotTouch 0 }
    set ::eco_held {}
}

set eco_held {}
proc eco_legalize {} {
    eco_hold_start_cells
    detailed_placement
    eco_release_start_cells
}

# Connections of every net, to find what repair changed
proc eco_net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc eco_touch_changed {before} {
    set after [eco_net_signatures]
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} { dict set ::eco_touched $name 1 }
    }
}

# Wires of nets whose connections changed are drawn again by the router
proc eco_clear_touched_wires {} {
    set block [ord::get_db_block]
    set cleared 0
    dict for {name flag} $::eco_touched {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "eco: wires of $cleared of [dict size $::eco_touched] touched nets cleared for the router"
}

# Cells added, removed, resized and moved against the start
proc eco_report_changes {file} {
    set block [ord::get_db_block]
    set added {}
    set resized {}
    set moved {}
    set seen {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_start $name]} {
            if {![[$inst getMaster] isFiller]} { lappend added [list $name [[$inst getMaster] getName]] }
            continue
        }
        dict set seen $name 1
        lassign [dict get $::eco_start $name] master x y status
        if {[[$inst getMaster] isFiller]} continue
        if {[[$inst getMaster] getName] ne $master} { lappend resized [list $name $master [[$inst getMaster] getName]] }
        if {[list {*}[$inst getLocation]] ne [list $x $y]} { lappend moved $name }
    }
    set removed {}
    dict for {name record} $::eco_start {
        if {![dict exists $seen $name] && ![string match FILLER* [lindex $record 0]]} {
            lappend removed [list $name [lindex $record 0]]
        }
    }
    set channel [open $file w]
    foreach {kind items} [list added $added removed $removed resized $resized moved $moved] {
        foreach item $items { puts $channel "$kind $item" }
    }
    foreach name [lsort [dict keys $::eco_touched]] { puts $channel "touched $name" }
    close $channel
    puts "eco changes: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized,\
 [llength $moved] moved (fill not counted), [dict size $::eco_touched] nets touched"
}

# Extraction as sign-off extracts: the saved DEF in OpenROAD, vias at the
# platform's resistance; both corners then read the SPEF
proc eco_extract {name} {
    write_def $::build/$name.def
    set ::env(EXTRACT_DEF) $::build/$name.def
    set ::env(EXTRACT_SPEF) $::build/$name.spef
    exec openroad -no_splash -no_init -threads 4 -exit flow/extract_def.tcl >& $::build/${name}_extract.log
    puts [exec grep "^extraction:" $::build/${name}_extract.log]
    read_spef -corner slow $::build/$name.spef
    read_spef -corner fast $::build/$name.spef
}
