# Port timing of the top for the integration notes, at one corner and mode:
# the clock arrival at each port's registers and the port delays as applied
set top $::env(INTEGRATION_TOP)
set mode $::env(INTEGRATION_MODE)
set corner $::env(INTEGRATION_CORNER)

foreach lib $::env(INTEGRATION_LIBS) { read_liberty $lib }
read_verilog $::env(INTEGRATION_NETLIST)
link_design $top
read_spef $::env(INTEGRATION_SPEF)

# Sign-off's view of the mode, behind the tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/$top.$mode.sdc

# Midway between early and late rising arrival, as the budgets count it
proc arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# The clock pin of a register or partition on the given clock
proc clock_pin {cell clock} {
    foreach pin [get_pins -of_objects $cell] {
        if {![get_property $pin is_register_clock]} continue
        if {$clock in [lmap found [get_property $pin clocks] { get_name $found }]} { return $pin }
    }
    return ""
}

# The port's clock, its reference pin and that pin's clock arrival, the
# clock edge, the delay and the slack, read off the path report. A port with
# paths in several groups gets a report for each, and the worst one is kept.
# Paths bounded with -ignore_clock_latency print no clock path: for an input
# the reference arrival is taken from the time of its delay, and an output
# path of that kind is left out.
proc port_path {port side} {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    sta::with_output_to_variable text {
        report_checks $from $port -path_delay $side -format full_clock_expanded -digits 2
    }
    set worst {}
    foreach report [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
        if {![regexp {port clocked by (\S+)\)} $report -> clock]} { error "$name: no clock in its path report ($side)" }
        set edge {}
        set last_pin {}
        set found {}
        set required 0
        foreach line [split $report "\n"] {
            if {[string match "*data arrival time*" $line]} { set required 1 }
            if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \(rise edge\)} $line -> delay time]} {
                set edge [list $time $required]
            }
            if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+) \(} $line -> delay time pin]} {
                set last_pin [list $pin $time]
            }
            if {[regexp "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+(\[v^\]\\s+)?$direction external delay" $line \
                    -> value time]} {
                set value [expr {abs($value)}]
                if {$direction eq "input"} {
                    set edge_time [expr {$edge eq "" ? 0.0 : [lindex $edge 0]}]
                    set reference [expr {$edge eq "" ? "-" : [lindex $last_pin 0]}]
                    set reference_time [expr {$time - $value}]
                } elseif {$edge ne "" && [lindex $edge 1]} {
                    lassign $edge edge_time
                    lassign $last_pin reference reference_time
                }
                if {[info exists reference_time]} {
                    set found [list $clock $reference [format %.2f [expr {$reference_time - $edge_time}]] \
                        [format %.2f $edge_time] [format %.2f $value]]
                }
            }
            if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack] && [llength $found] == 5} {
                if {$worst eq "" || $slack < [lindex $worst end]} { set worst [concat $found $slack] }
            }
        }
        unset -nocomplain reference_time
    }
    if {$worst eq "" && [regexp {Startpoint:} $text] && $direction eq "input"} {
        error "$name: path report not understood ($side)"
    }
    return $worst
}

set out [open $::env(INTEGRATION_OUT) w]
puts $out [format "# mean clock arrival: clk %.2f ring_clk %.2f" [mean_clock_arrival clk] [mean_clock_arrival ring_clk]]
puts $out [join {port direction clock registers partitions mean low high budget_max reference_max_pin reference_max \
    edge_max slack_max budget_min reference_min_pin reference_min edge_min slack_min} "\t"]
set ports [concat [all_inputs -no_clocks] [all_outputs]]
foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set late [port_path $port max]
    set early [port_path $port min]
    if {$late eq "" && $early eq ""} {
        puts $out [join [concat $name $direction - 0 0 [lrepeat 13 -]] "\t"]
        continue
    }
    set clock [lindex [expr {$late ne "" ? $late : $early}] 0]

    # Registers that capture the input or launch the output
    if {$direction eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
        set ends [get_fanin -to $port -startpoints_only -flat]
    }
    set arrivals {}
    set partitions 0
    set seen {}
    foreach pin $ends {
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set clock_of_cell [clock_pin $cell $clock]
        if {$clock_of_cell eq "" || [dict exists $seen [get_full_name $clock_of_cell]]} continue
        dict set seen [get_full_name $clock_of_cell] 1
        lappend arrivals [arrival $clock_of_cell]
        incr partitions [expr {[get_property $cell ref_name] eq $::env(INTEGRATION_PARTITION)}]
    }
    if {[llength $arrivals] > 0} {
        set arrivals [lsort -real $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set registers [list [llength $arrivals] $partitions [format %.1f $mean] [format %.1f [lindex $arrivals 0]] \
            [format %.1f [lindex $arrivals end]]]
    } else {
        set registers {0 0 - - -}
    }

    set row [list $name $direction $clock {*}$registers]
    foreach path [list $late $early] {
        if {$path eq ""} { lappend row - - - - - ; continue }
        lassign $path clock_name reference reference_time edge_time value slack
        lappend row $value $reference $reference_time $edge_time $slack
    }
    puts $out [join $row "\t"]
}
close $out
puts [format "integration: %s %s, %d ports, mean clk arrival %.1f ps" $mode $corner [llength $ports] \
    [mean_clock_arrival clk]]
