# Every failing endpoint of a routed level at one corner and mode, for
# flow/timing_classes.py; flat when ENDS_PARTITION names the partition
set top $::env(ENDS_TOP)
set mode $::env(ENDS_MODE)

foreach lib $::env(ENDS_LIBS) { read_liberty $lib }
foreach netlist $::env(ENDS_NETLISTS) { read_verilog $netlist }
link_design $top
read_spef $::env(ENDS_SPEF)
if {[info exists ::env(ENDS_PARTITION)] && $::env(ENDS_PARTITION) ne ""} {
    set copies 0
    foreach inst [get_cells -filter "ref_name == $::env(ENDS_PARTITION)"] {
        read_spef -path [get_full_name $inst] $::env(ENDS_PARTITION_SPEF)
        incr copies
    }
    if {$copies == 0} { error "no copy of $::env(ENDS_PARTITION) in $top" }
}

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/$top.$mode.sdc

# The library cell of a pin's instance, or "port"
proc pin_cell {pin} {
    set object [get_pins -quiet [get_full_name $pin]]
    if {$object eq ""} { return port }
    get_property [get_cells -of_objects $object] ref_name
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} { return - }
    get_name $clock
}

set channel [open $::env(ENDS_OUT) w]
puts $channel "check\tslack_ps\tstart\tend\tstart_cell\tend_cell\tstart_clock\tend_clock\tpoints"
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
        -sort_by_slack]
    foreach end $ends {
        set points [lmap point [get_property $end points] { get_full_name [get_property $point pin] }]
        puts $channel [join [list $check [format %.1f [get_property $end slack]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
            [pin_cell [get_property $end startpoint]] [pin_cell [get_property $end endpoint]] \
            [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
            [join $points " "]] "\t"]
    }
    puts [format "ends: %s %s %s, %d failing endpoints, worst %.1f ps" $top $mode $check [llength $ends] \
        [sta::worst_slack -$side]]
}
close $channel

set channel [open [file rootname $::env(ENDS_OUT)].worst w]
puts $channel [format "setup %.1f\nhold %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]
close $channel
