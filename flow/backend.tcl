# Slow and fast corners, constraints and stage reports for the back end of a level

# Options that the layout tool of the day adds to a step, from its hooks
proc step_options {step} {
    if {[info procs ::tool_step_options] eq ""} { return {} }
    ::tool_step_options $step
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

# Both corners share the typical-only SRAM view
proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner slow $lib }
    foreach lib [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner fast $lib }
}

# Extraction with the kit's rules. The platform's RC settings, which
# read_constraints sources, leave each cut layer at its via resistance in
# kOhm, read as ohm, so a grade that sets extraction_via_resistance gives the
# cut layers those values in ohm again first.
proc extract_layout {} {
    if {[info exists ::extraction_via_resistance]} {
        set channel [open $::platform/setRC.tcl]
        set count 0
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
                [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000.0}]
                incr count
            }
        }
        close $channel
        if {$count == 0} { error "extraction: no via resistance in $::platform/setRC.tcl" }
        puts "extraction: via resistance of $count cut layers from $::platform/setRC.tcl"
    }
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
}

# The platform's clock wire values are far above M5's, which carries the tree
proc read_backend_constraints {} {
    read_constraints
    set_wire_rc -clock -layer M5
}

# After the tree the port budgets count from the registers' mean clock arrival
proc read_clocked_constraints {} {
    set ::clock_tree_built 1
    read_backend_constraints
}

# One line a stage: size, then setup and hold by corner
proc report_backend_stage {name} {
    set block [ord::get_db_block]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set line [format "%s: instances %d utilization %.1f%%" $name [llength [$block getInsts]] \
        [expr {100.0 * $used / [core_area]}]]
    foreach scene {slow fast} {
        append line [format " %s setup %.1f tns %.1f hold %.1f tns %.1f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    puts $line
}

proc report_backend_paths {name} {
    foreach scene {slow fast} {
        report_checks -path_delay max -scene $scene -group_path_count 10 -format full_clock_expanded \
            > $::build/${name}_setup_$scene.rpt
        report_checks -path_delay min -scene $scene -group_path_count 10 -format full_clock_expanded \
            > $::build/${name}_hold_$scene.rpt
    }
}

# The flop or port behind a scan input, through buffers
proc scan_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        if {[scan_is_flop $inst]} { return [list flop [$inst getName]] }
        set net "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] eq "A"} { set net [$input getNet] }
        }
    }
    return {}
}

# The net behind a port, or behind the buffer that sits at it
proc port_side_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1} {
        set inst [[lindex $iterms 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { return [[$inst findITerm Y] getNet] }
    }
    return $net
}

# Drive a scan output from a new net, through the port's buffer where it has one
proc scan_drive_output {port net} {
    set old [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set input [$inst findITerm A]
            set previous [$input getNet]
            $input disconnect
            $input connect $net
            scan_remove_dangling $previous
            return
        }
    }
    scan_drive_port $port $net
}

# The flop of a chain nearest one of the level's ports
proc scan_nearest_to_port {insts port} {
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    set best_distance {}
    foreach inst $insts {
        lassign [scan_location $inst] x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Put the flop nearest a chain's scan_in at its head and the one nearest its
# scan_out at its tail. At the top the scan ports of the far groups see a long
# wire, and in functional timing a chain end deep inside the block cost
# another 200 ps there.
proc scan_ends_at_ports {order index} {
    if {[llength $order] < 3} { return $order }
    set head [scan_nearest_to_port $order "scan_in\[$index\]"]
    set position [lsearch -exact $order $head]
    set order [lreplace $order $position $position]
    set tail [scan_nearest_to_port $order "scan_out\[$index\]"]
    set position [lsearch -exact $order $tail]
    set order [lreplace $order $position $position]
    return [concat [list $head] $order [list $tail]]
}

# Reorder each chain so that flops on one leaf of the clock tree follow each
# other, keeping their order along the chain. A shift between two leaves
# carries the skew and derates of both branches and needs hold cells, one
# within a leaf shares its clock path and does not.
proc scan_reorder_by_leaf {chains} {
    set block [ord::get_db_block]
    set next {}
    set old_nets {}
    foreach inst [$block getInsts] {
        if {![scan_is_flop $inst]} continue
        set source [scan_source [$inst findITerm SI]]
        if {[llength $source]} { dict set next [lindex $source 1] $inst }
    }
    set hops 0
    foreach {clock count first} [concat {*}$chains] {
        for {set index $first} {$index < $first + $count} {incr index} {
            set key "scan_in\[$index\]"
            set order {}
            while {[dict exists $next $key] && [llength $order] <= [dict size $next]} {
                set inst [dict get $next $key]
                lappend order $inst
                set key [$inst getName]
            }
            set leaves {}
            foreach inst $order { dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst }
            set previous [port_side_net "scan_in\[$index\]"]
            foreach inst [scan_ends_at_ports [concat {*}[dict values $leaves]] $index] {
                set pin [$inst findITerm SI]
                lappend old_nets [$pin getNet]
                $pin disconnect
                $pin connect $previous
                set previous [[$inst findITerm QN] getNet]
            }
            scan_drive_output "scan_out\[$index\]" $previous
            incr hops [expr {[dict size $leaves] - 1}]
        }
    }
    foreach net [lsort -unique $old_nets] { scan_remove_dangling $net }
    puts "scan: chains reordered by clock leaf, $hops shifts between leaves"
}
