# Scan insertion by odb: flop swap after the floorplan, stitching after global placement

# Instances under these prefixes keep their plain flops (synchronizers)
proc scan_read_exclusions {file} {
    set prefixes {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line ne ""} { lappend prefixes "$line/" }
    }
    close $channel
    return $prefixes
}

proc scan_excluded {name prefixes} {
    set plain [string map {\\ ""} $name]
    foreach prefix $prefixes {
        if {[string first $prefix $plain] == 0} { return 1 }
    }
    return 0
}

# The scan twin of a plain flop: DFFHQNxN to SDFHxN, DFFLQNxN to SDFLxN
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge size vt]} {
        return [[ord::get_db] findMaster "SDF${edge}x${size}_ASAP7_75t_$vt"]
    }
    return "NULL"
}

# Swap every flop outside the exclusions for its scan twin, with SE on scan_en.
# The twin has the same QN function, so no logic moves.
proc scan_swap {exclusion_file} {
    set block [ord::get_db_block]
    set prefixes [scan_read_exclusions $exclusion_file]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} continue
        set twin [scan_twin [$master getName]]
        if {[scan_excluded [$inst getName] $prefixes]} {
            incr kept
            continue
        }
        if {$twin eq "NULL"} {
            if {![string match ICG* [$master getName]]} {
                puts "scan: no scan twin for [$inst getName] ([$master getName])"
                incr kept
            }
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} { dict set nets [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped, $kept kept plain"
}

# The port whose clock reaches a pin, through clock gates, buffers and inverters
proc scan_clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set pin [[$input getMTerm] getName]
                if {$pin in {CLK A}} { set next $input }
            }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}

proc scan_is_flop {inst} {
    regexp {^SDF[HL]x\d_ASAP7_75t_} [[$inst getMaster] getName]
}

proc scan_location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order one chain: out along its northern half west to east, back along its
# southern half, so both ends lie near the west edge where the ports are
proc scan_order {flops} {
    set points {}
    foreach inst $flops { lappend points [list $inst {*}[scan_location $inst]] }
    set by_y [lsort -integer -index 2 $points]
    set half [expr {[llength $by_y] / 2}]
    set south [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set north [lsort -integer -index 1 [lrange $by_y $half end]]
    lmap point [concat $north $south] { lindex $point 0 }
}

# Replace a scan output's constant driver by the chain's last flop
proc scan_drive_port {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL"} { scan_remove_dangling $old }
}

# Remove buffers and tie cells left without loads, back along their inputs
proc scan_remove_dangling {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$loads > 0 || $driver eq ""} return
        set inst [$driver getInst]
        if {![regexp {^(BUF|TIE|INV)} [[$inst getMaster] getName]]} return
        set upstream "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set upstream [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Stitch chains by location. chains is a list of {clock_port count first_index}:
# the clock's scan flops are split into count balanced bands from south to
# north, chain first_index + k runs from scan_in[i] to scan_out[i].
proc scan_stitch {chains max_length} {
    set block [ord::get_db_block]
    set domains {}
    foreach inst [$block getInsts] {
        if {![scan_is_flop $inst]} continue
        dict lappend domains [scan_clock_source [$inst findITerm CLK]] $inst
    }
    foreach {clock count first} [concat {*}$chains] {
        if {![dict exists $domains $clock]} {
            puts "scan: no scan flops on $clock"
            continue
        }
        set flops [dict get $domains $clock]
        set points [lmap inst $flops { list $inst {*}[scan_location $inst] }]
        set sorted [lmap point [lsort -integer -index 2 [lsort -integer -index 1 $points]] { lindex $point 0 }]
        set total [llength $sorted]
        for {set k 0} {$k < $count} {incr k} {
            set from [expr {$k * $total / $count}]
            set to [expr {($k + 1) * $total / $count - 1}]
            set chain [scan_order [lrange $sorted $from $to]]
            set index [expr {$first + $k}]
            if {[llength $chain] > $max_length} {
                puts "scan: chain $index holds [llength $chain] flops, over $max_length"
            }
            set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
            foreach inst $chain {
                [$inst findITerm SI] connect $previous
                set output [$inst findITerm QN]
                if {[$output getNet] eq "NULL"} {
                    $output connect [odb::dbNet_create $block "scan_[$inst getId]"]
                }
                set previous [$output getNet]
            }
            scan_drive_port "scan_out\[$index\]" $previous
            puts "scan: chain $index on $clock, [llength $chain] flops"
        }
        dict unset domains $clock
    }
    dict for {clock flops} $domains {
        puts "scan: [llength $flops] scan flops on '$clock' left out of the chains"
    }
}
