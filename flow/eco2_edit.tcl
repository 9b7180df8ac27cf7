# Connection edits of a metal-only ECO: spare cells taken off their ties and
# joined to the logic, pins moved between nets, and the record of both

set eco2_used {}
set eco2_connections {}

# Nearest free spare of a kind (inv, buf, nand2, nor2, aoi22, oai22, xor2,
# mux2) to the cell that it will join; its dont_touch is released
proc eco2_spare {kind anchor_name} {
    set block [ord::get_db_block]
    set anchor [$block findInst $anchor_name]
    if {$anchor ne "NULL"} {
        lassign [eco_centre $anchor] x y
    } else {
        set port [eco_find BTerm $anchor_name]
        set box [$port getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set best "NULL"
    set best_distance {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_(\[A-Za-z0-9\]+)_${kind}_\[0-9\]+\$" $name -> cluster]} continue
        if {[dict exists $::eco2_used $name]} continue
        lassign [eco_centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "eco2: no free spare $kind" }
    set name [$best getName]
    regexp {^spare_([A-Za-z0-9]+)_} $name -> cluster
    $best setDoNotTouch 0
    lassign [eco_centre $best] sx sy
    dict set ::eco2_used $name [list $cluster [[$best getMaster] getName] [microns $best_distance] $anchor_name \
        [microns $sx] [microns $sy]]
    puts [format "eco2: %s (%s) of cluster %s, %.1f um from %s" $name [[$best getMaster] getName] $cluster \
        [microns $best_distance] $anchor_name]
    return $name
}

proc eco2_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "eco2: net $name exists" }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    eco_touch $net
}

# A pin onto another net; the net that it leaves is routed again too
proc eco2_connect {inst_name pin net_name} {
    set iterm [[eco_find Inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco2: $inst_name has no pin $pin" }
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
    if {$old ne "NULL"} {
        eco_touch $old
        $iterm disconnect
    }
    set net [eco_find Net $net_name]
    $iterm connect $net
    eco_touch $net
    lappend ::eco2_connections [list $inst_name $pin $old_name $net_name]
    puts "eco2: $inst_name/$pin from $old_name to $net_name"
}

# Cells with master, place and orientation, and the same of a later
# database: no cell added, removed, resized or moved. The status is left out,
# since a DEF holds no FIRM.
proc eco2_cell_lines {} {
    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend lines [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient]] "\t"]
    }
    lsort $lines
}

proc eco2_write_cells {file} {
    set channel [open $file w]
    puts $channel [join [eco2_cell_lines] "\n"]
    close $channel
}

proc eco2_require_cells {file} {
    set channel [open $file]
    set start [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    set now [eco2_cell_lines]
    if {$now ne $start} {
        set differ {}
        foreach line $now { if {[lsearch -exact -sorted $start $line] < 0} { lappend differ $line } }
        error "eco2: cells differ from the start ([llength $start] and [llength $now]): [lrange $differ 0 4]"
    }
    puts "eco2: all [llength $now] cells as the start has them"
}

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

# Used spares, the connections made and the nets routed again
proc eco2_write_changes {file} {
    set channel [open $file w]
    dict for {name record} $::eco2_used {
        lassign $record cluster master distance anchor x y
        puts $channel [format "used %s %s %s %.1f joins %s at %.3f %.3f" $name $cluster $master $distance $anchor $x $y]
    }
    foreach connection $::eco2_connections { puts $channel "connect [join $connection { }]" }
    foreach name [lsort [dict keys $::eco_touched]] { puts $channel "touched $name" }
    close $channel
    puts "eco2 changes: [dict size $::eco2_used] spares used, [llength $::eco2_connections] pins moved,\
 [dict size $::eco_touched] nets touched"
}

# Setup and hold of named ends at both corners, one line each
proc eco2_report_ends {name ends} {
    foreach end $ends {
        set pin [sta::find_pin $end]
        if {$pin eq "NULL" || $pin eq ""} { error "eco2: no pin $end" }
        set line "$name: $end"
        foreach scene {slow fast} {
            foreach {kind delay} {setup max hold min} {
                set worst {}
                foreach path [find_timing_paths -to $pin -path_delay $delay -scene $scene -group_path_count 1] {
                    set slack [$path slack]
                    if {$worst eq {} || $slack < $worst} { set worst $slack }
                }
                if {$worst eq {}} { error "eco2: no $kind path to $end" }
                append line " $scene $kind [sta::format_time $worst 1]"
            }
        }
        puts $line
    }
}
