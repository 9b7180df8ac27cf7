# duranta_tle: hold chains cut back to what both corners need

# Needs hold_chains, cell_input, cell_output and iterm_name from
# flow/duranta_tle.backend.tcl, and a session that holds the extracted wires
# and the constraints of the hold repair (scan_en free).
foreach needed {hold_chains cell_input cell_output iterm_name} {
    if {[info procs $needed] eq ""} {
        error "hold trim: $needed is missing, source flow/duranta_tle.backend.tcl first"
    }
}

# Slack of the worst hold path through a chain at one scene, and the delay
# of each of its cells on that path, in ps: {slack {name delay ...}}. Empty
# where no hold path passes the chain's last cell.
proc hold_chain_reading {insts scene} {
    set tail [iterm_name [cell_output [lindex $insts end]]]
    set ends [find_timing_paths -through [get_pins $tail] -path_delay min -scene $scene \
        -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return {} }
    set path_end [lindex $ends 0]
    set arrivals {}
    foreach point [$path_end points] { dict set arrivals [get_full_name [$point pin]] [$point arrival] }
    set delays {}
    foreach inst $insts {
        set input [iterm_name [cell_input $inst]]
        set output [iterm_name [cell_output $inst]]
        if {![dict exists $arrivals $input] || ![dict exists $arrivals $output]} { return {} }
        dict set delays [$inst getName] [expr {([dict get $arrivals $output] - [dict get $arrivals $input]) * 1e12}]
    }
    list [expr {[$path_end slack] * 1e12}] $delays
}

# Single cells out of the chains that remove_spare_hold_cells leaves. Repair
# pads each end on the wires of its own stage, and global routing prices the
# clock tree slower than extraction, so most chains carry more delay than
# the extracted wires need. Each round times the chain at both corners and
# takes out the cell with the least delay at FF that both corners can spare.
# The guard on top of the margin covers the change in load and slew of the
# cells that stay. Nothing moves, and the changed nets need routing again.
proc trim_hold_chains {margin {guard 1.0}} {
    set chains [hold_chains]
    set before 0
    foreach chain $chains { incr before [llength [lindex $chain 0]] }
    set removed 0
    set area 0.0
    set trimmed 0
    foreach chain $chains {
        set insts [lindex $chain 0]
        set taken 0
        while {[llength $insts]} {
            set readings {}
            foreach scene {slow fast} {
                set reading [hold_chain_reading $insts $scene]
                if {![llength $reading]} break
                dict set readings $scene $reading
            }
            if {[dict size $readings] < 2} break

            set choice ""
            set least ""
            foreach inst $insts {
                set name [$inst getName]
                set fits 1
                foreach scene {slow fast} {
                    lassign [dict get $readings $scene] slack delays
                    if {[dict get $delays $name] > $slack - $margin - $guard} { set fits 0 }
                }
                set delay [dict get [lindex [dict get $readings fast] 1] $name]
                if {$fits && ($least eq "" || $delay < $least)} {
                    set choice $inst
                    set least $delay
                }
            }
            if {$choice eq ""} break

            set name [$choice getName]
            set master [$choice getMaster]
            set freed [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
            remove_buffers [list $name]
            if {[[ord::get_db_block] findInst $name] ne "NULL"} {
                puts "hold trim: $name was not removed, its chain is left as it is"
                break
            }
            set insts [lsearch -all -inline -not -exact $insts $choice]
            set area [expr {$area + $freed}]
            incr removed
            incr taken
        }
        if {$taken} { incr trimmed }
    }
    puts [format "hold trim: %d of %d cells removed from %d of %d chains (%.1f um2), each chain keeps %.0f ps of hold at SS and FF" \
        $removed $before $trimmed [llength $chains] $area $margin]
    return $removed
}
