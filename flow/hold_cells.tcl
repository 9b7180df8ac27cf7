# duranta_tle: hold cells of a routed top by the path they pad, on its
# extracted wires at both corners, with scan_en free as in the flow's repair
source flow/common.tcl
source flow/backend.tcl
source flow/$level.tcl
source flow/$level.backend.tcl

set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "final"}]
set out [expr {[info exists ::env(HOLD_OUT)] ? $::env(HOLD_OUT) : "$build/hold_cells.tsv"}]

read_top_libraries
read_db $build/$stage.odb
read_spef -corner slow $build/$stage.spef
read_spef -corner fast $build/$stage.spef
read_clocked_constraints
set block [ord::get_db_block]

# Repair names its cells hold<N>
proc is_hold {inst} {
    expr {$inst ne "NULL" && [string match hold* [$inst getName]]}
}
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return "NULL"
}
proc input_iterm {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return $iterm } }
    return "NULL"
}
proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Kind of a pin at either end of a path
proc pin_kind {name} {
    if {[llength [get_ports -quiet $name]]} {
        if {[string match scan_* $name]} { return scan_port }
        if {[string match ring_* $name]} { return ring_port }
        return port
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { return other }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set term [[$inst findITerm [get_property $pin lib_pin_name]] getMTerm]
        set port [$term getName]
        if {[string match *scan* $port]} { return partition_scan }
        if {[string match ring_* $port]} { return partition_ring }
        return partition
    }
    if {[string match fakeram* [$master getName]]} { return sram }
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name eq "SI"} { return register_scan }
    if {[string match u_ring* [$inst getName]] || [string match *ring* [$inst getName]]} { return ring_register }
    return register
}

# Chains of hold cells, each from the first cell whose driver is no hold cell
set chains {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set in_net [[input_iterm $inst] getNet]
    set driver "NULL"
    foreach iterm [$in_net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {[is_hold $driver]} continue
    set cells [list $inst]
    set tail $inst
    while {1} {
        set loads {}
        foreach iterm [[[output_iterm $tail] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] == 1 && [is_hold [[lindex $loads 0] getInst]]} {
            set tail [[lindex $loads 0] getInst]
            lappend cells $tail
        } else {
            break
        }
    }
    lappend chains [list $cells [input_iterm $inst] [output_iterm $tail]]
}
puts [format "hold: %d chains" [llength $chains]]

# Each chain's worst hold path at each corner: its ends, its slack, and the
# delay of the chain on it
proc chain_reading {head_in tail_out scene} {
    set ends [find_timing_paths -through [get_pins [pin_name $tail_out]] -path_delay min -scene $scene \
        -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return {none none nan nan} }
    set path_end [lindex $ends 0]
    set points [$path_end points]
    set head_arrival ""
    set tail_arrival ""
    foreach point $points {
        set name [get_full_name [$point pin]]
        if {$name eq [pin_name $head_in]} { set head_arrival [$point arrival] }
        if {$name eq [pin_name $tail_out]} { set tail_arrival [$point arrival] }
    }
    set delay nan
    if {$head_arrival ne "" && $tail_arrival ne ""} {
        set delay [format %.1f [expr {($tail_arrival - $head_arrival) * 1e12}]]
    }
    list [get_full_name [[lindex $points 0] pin]] [get_full_name [[lindex $points end] pin]] \
        [format %.1f [expr {[$path_end slack] * 1e12}]] $delay
}

set report [open $out w]
puts $report "cells\tarea\tstart_kind\tend_kind\tslack_ps\tchain_ps\tslack_ss_ps\tchain_ss_ps\tstart\tend\tnames"
foreach chain $chains {
    lassign $chain cells head_in tail_out
    set area 0.0
    foreach cell $cells {
        set master [$cell getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    lassign [chain_reading $head_in $tail_out fast] start end slack delay
    lassign [chain_reading $head_in $tail_out slow] - - slack_ss delay_ss
    set start_kind [expr {$start eq "none" ? "none" : [pin_kind $start]}]
    set end_kind [expr {$end eq "none" ? "none" : [pin_kind $end]}]
    puts $report [join [list [llength $cells] [format %.3f $area] $start_kind $end_kind $slack $delay $slack_ss $delay_ss \
        $start $end [join [lmap cell $cells { $cell getName }] ,]] "\t"]
}
close $report
puts "hold: written $out"
