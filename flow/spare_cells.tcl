# Spare cell clusters in the free sites of a placed and routed level

# A cluster's cells are given as {type master count ...}. Every master must
# exist and be one that the flow may use.
proc spare_check_masters {mix tie} {
    foreach {type master count} [concat $mix [list tie $tie 1]] {
        if {[[ord::get_db] findMaster $master] eq "NULL"} { error "spare: no master $master" }
        foreach pattern $::env(DONT_USE) {
            if {[string match $pattern $master]} { error "spare: $master is barred by $pattern" }
        }
    }
}

proc spare_is_standard {master} {
    expr {![$master isFiller] && ![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE}}
}

# Free stretches of every row in database units: the row less every
# instance but fill, less the halos of macros and less placement blockages.
# Rows are keyed by their lower edge and a row cut by macros gives several
# segments, each {x_min x_max site_origin site_width orient free}.
proc spare_free_rows {} {
    set block [ord::get_db_block]
    set segments {}
    set height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [$row getSite]
        set height [$site getHeight]
        set origin_x [lindex [$row getOrigin] 0]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] $origin_x [$site getWidth] [$row getOrient]]
    }

    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        } else {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Taken stretches by row
    set taken {}
    set row_ys [lsort -integer [dict keys $segments]]
    set first_y [lindex $row_ys 0]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set low [expr {$first_y + max(0, ($y0 - $first_y) / $height) * $height}]
        for {set y $low} {$y < $y1} {incr y $height} {
            if {$y + $height <= $y0 || ![dict exists $segments $y]} continue
            dict lappend taken $y [list $x0 $x1]
        }
    }

    set rows {}
    dict for {y row_segments} $segments {
        set used [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
        foreach segment $row_segments {
            lassign $segment left right
            set free {}
            set start $left
            foreach stretch $used {
                lassign $stretch x0 x1
                if {$x1 <= $start || $x0 >= $right} continue
                if {$x0 > $start} { lappend free $start $x0 }
                set start [expr {max($start, $x1)}]
            }
            if {$start < $right} { lappend free $start $right }
            dict lappend rows $y [concat $segment [list $free]]
        }
    }
    return [list $height $rows]
}

# Centres of the level's standard cells, in database units
proc spare_standard_points {} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![spare_is_standard $master]} continue
        if {[string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend points [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

# Places the cells of one cluster, largest first, each on the free sites
# nearest the target point within the search radius. Returns the cells as
# {name master x y orient} and takes their sites from the free rows, or
# returns nothing if a cell finds no room.
proc spare_pack_cluster {rows_name height name x y radius mix tie} {
    upvar 1 $rows_name rows
    set db [ord::get_db]
    set cells {}
    set ties {}
    foreach {type master count} $mix {
        for {set index 0} {$index < $count} {incr index} { lappend cells [list ${type}_$index $master] }
    }
    foreach index {0 1} { lappend ties [list tielo_$index $tie] }
    set wanted {}
    foreach cell [concat $cells $ties] {
        lassign $cell suffix master
        lappend wanted [list $suffix $master [[$db findMaster $master] getWidth]]
    }
    set wanted [lsort -integer -decreasing -index 2 $wanted]

    set placed {}
    set trial $rows
    foreach cell $wanted {
        lassign $cell suffix master width
        set best {}
        set best_cost {}
        dict for {row_y row_segments} $trial {
            set dy [expr {abs($row_y + $height / 2 - $y)}]
            if {$dy > $radius} continue
            foreach segment $row_segments {
                lassign $segment left right origin site orient free
                foreach {x0 x1} $free {
                    if {$x1 - $x0 < $width} continue
                    set cell_x [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
                    set cell_x [expr {$origin + (($cell_x - $origin) / $site) * $site}]
                    if {$cell_x < $x0} { incr cell_x $site }
                    if {$cell_x + $width > $x1} continue
                    set dx [expr {abs($cell_x + $width / 2 - $x)}]
                    set cost [expr {hypot($dx, $dy)}]
                    if {$cost > $radius} continue
                    if {$best_cost eq {} || $cost < $best_cost} {
                        set best_cost $cost
                        set best [list $row_y $left $cell_x $orient]
                    }
                }
            }
        }
        if {$best eq {}} { return {} }
        lassign $best row_y left cell_x orient

        # The chosen stretch loses the cell's sites
        set segments {}
        foreach segment [dict get $trial $row_y] {
            if {[lindex $segment 0] == $left} {
                set free {}
                foreach {x0 x1} [lindex $segment 5] {
                    if {$cell_x >= $x0 && $cell_x + $width <= $x1} {
                        if {$cell_x > $x0} { lappend free $x0 $cell_x }
                        if {$cell_x + $width < $x1} { lappend free [expr {$cell_x + $width}] $x1 }
                    } else {
                        lappend free $x0 $x1
                    }
                }
                lset segment 5 $free
            }
            lappend segments $segment
        }
        dict set trial $row_y $segments
        lappend placed [list spare_${name}_$suffix $master $cell_x $row_y $orient]
    }
    set rows $trial
    return $placed
}

# Plan of the clusters: a grid of the given pitch over the core, each point
# taking the free sites nearest it. A point with no free row within half a
# pitch, or with no standard cell within reach, gets no cluster. Where a
# standard cell is still farther than the reach from every cluster, a
# further cluster is planned at that cell. Returns {cluster x y cells}
# entries, with the cluster's centre in database units.
proc spare_plan {mix tie pitch reach} {
    spare_check_masters $mix $tie
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    lassign [spare_free_rows] height rows
    set standard [spare_standard_points]
    set radius [expr {$pitch * $dbu / 2.0}]
    set reach_dbu [expr {$reach * $dbu}]

    set columns [expr {max(1, int(ceil([$core dx] / ($pitch * $dbu))))}]
    set lines [expr {max(1, int(ceil([$core dy] / ($pitch * $dbu))))}]
    set step_x [expr {double([$core dx]) / $columns}]
    set step_y [expr {double([$core dy]) / $lines}]

    set plan {}
    set skipped 0
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
            set y [expr {round([$core yMin] + ($line + 0.5) * $step_y)}]
            set near 0
            foreach point $standard {
                if {hypot([lindex $point 1] - $x, [lindex $point 2] - $y) <= $reach_dbu} { set near 1; break }
            }
            set cells [expr {$near ? [spare_pack_cluster rows $height r${line}c$column $x $y $radius $mix $tie] : {}}]
            if {$cells eq {}} {
                incr skipped
                continue
            }
            lappend plan [spare_cluster_entry r${line}c$column $cells]
        }
    }

    # Fill-in clusters at the cells that the grid leaves beyond reach
    set extra 0
    while {$extra < 16} {
        lassign [spare_worst_distance $plan $standard] distance cell x y
        if {$distance <= $reach_dbu} break
        set cells [spare_pack_cluster rows $height e$extra $x $y $radius $mix $tie]
        if {$cells eq {}} { error "spare: no room for a cluster near $cell" }
        lappend plan [spare_cluster_entry e$extra $cells]
        incr extra
    }
    lassign [spare_worst_distance $plan $standard] distance cell
    puts [format "spare: %d clusters on a %d x %d grid at %.1f x %.1f um (%d points skipped, %d added), worst distance %.1f um at %s" \
        [llength $plan] $columns $lines [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $skipped $extra \
        [expr {$distance / $dbu}] $cell]
    return $plan
}

proc spare_cluster_entry {name cells} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach cell $cells {
        lassign $cell cell_name master x y
        set width [[[ord::get_db] findMaster $master] getWidth]
        set height [[[ord::get_db] findMaster $master] getHeight]
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x + $width)}]
        set y1 [expr {max($y1, $y + $height)}]
    }
    list $name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $cells
}

# Largest distance from a standard cell to its nearest cluster centre, as
# {distance cell x y}
proc spare_worst_distance {plan points} {
    set worst {-1 {} 0 0}
    foreach point $points {
        lassign $point name x y
        set nearest Inf
        foreach cluster $plan {
            set nearest [expr {min($nearest, hypot([lindex $cluster 1] - $x, [lindex $cluster 2] - $y))}]
        }
        if {$nearest > [lindex $worst 0]} { set worst [list $nearest $name $x $y] }
    }
    return $worst
}

# Fill cells under the planned cells, and only those, are removed
proc spare_remove_fill {plan} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set wanted {}
    foreach cluster $plan {
        foreach cell [lindex $cluster 3] {
            lassign $cell name master x y
            dict lappend wanted $y [list $x [expr {$x + [[$db findMaster $master] getWidth]}]]
        }
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} continue
        set box [$inst getBBox]
        if {![dict exists $wanted [$box yMin]]} continue
        foreach stretch [dict get $wanted [$box yMin]] {
            if {[$box xMax] > [lindex $stretch 0] && [$box xMin] < [lindex $stretch 1]} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    puts "spare: $removed fill cells removed under the clusters"
    return $removed
}

# Cells of the plan, placed where planned, each input on a tie cell of its
# own cluster (the flops on the second one), outputs open, dont_touch
proc spare_add_clusters {plan} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set added 0
    foreach cluster $plan {
        set name [lindex $cluster 0]
        set insts {}
        foreach cell [lindex $cluster 3] {
            lassign $cell cell_name master x y orient
            set inst [odb::dbInst_create $block [$db findMaster $master] $cell_name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set insts $cell_name $inst
        }
        set ties {}
        foreach index {0 1} {
            set net [odb::dbNet_create $block spare_${name}_tie$index]
            $net setSigType SIGNAL
            [[dict get $insts spare_${name}_tielo_$index] findITerm L] connect $net
            lappend ties $net
        }
        dict for {cell_name inst} $insts {
            if {[string match *_tielo_* $cell_name]} continue
            set net [lindex $ties [[$inst getMaster] isSequential]]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                $iterm connect $net
            }
        }
        dict for {cell_name inst} $insts {
            $inst setDoNotTouch 1
            incr added
        }
    }
    puts "spare: $added cells added in [llength $plan] clusters"
    return $added
}

# Start cells are held in place while the new ones are legalized: their
# states are kept and set to LOCKED, then given back
proc spare_hold_start {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        dict set states [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    return $states
}

proc spare_release_start {states} {
    set block [ord::get_db_block]
    dict for {name state} $states {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus $state }
    }
}

# Cluster, centre in um and cells of every cluster, from the database
proc spare_write_map {file} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set clusters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} continue
        dict lappend clusters $cluster $inst
    }
    set channel [open $file w]
    puts $channel "cluster\tx_um\ty_um\tcells"
    foreach cluster [lsort -dictionary [dict keys $clusters]] {
        set insts [dict get $clusters $cluster]
        set x0 Inf
        set y0 Inf
        set x1 -Inf
        set y1 -Inf
        foreach inst $insts {
            set box [$inst getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        puts $channel [format "%s\t%.3f\t%.3f\t%s" $cluster [expr {($x0 + $x1) / 2.0 / $dbu}] \
            [expr {($y0 + $y1) / 2.0 / $dbu}] [join [lsort -dictionary [lmap inst $insts { $inst getName }]] ,]]
    }
    close $channel
    puts "spare: map of [dict size $clusters] clusters in $file"
}
