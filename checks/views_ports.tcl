# Worst setup and hold slack at every port, of the top on its netlist and
# SPEF or of its timing model in a wrapper, at one corner
set role $::env(VIEWS_ROLE)
set out $::env(VIEWS_OUT)

foreach lef $::env(VIEWS_LEFS) { read_lef $lef }
foreach lib $::env(VIEWS_LIBS) {
    puts "views check: reading $lib"
    read_liberty $lib
    puts "views check: read $lib"
}
puts "views check: reading $::env(VIEWS_NETLISTS)"
foreach netlist $::env(VIEWS_NETLISTS) { read_verilog $netlist }
link_design $::env(VIEWS_DESIGN)
puts "views check: read $::env(VIEWS_NETLISTS)"

# The top takes the constraints that its timing model was written with:
# the mode's own, without set_driving_cell and with scan free
if {$role eq "design"} {
    read_spef $::env(VIEWS_SPEF)
    set source [open $::env(VIEWS_SDC)]
    set sdc [open $out.sdc w]
    foreach line [split [read $source] "\n"] {
        if {![string match "set_driving_cell *" $line]} { puts $sdc $line }
    }
    close $source
    close $sdc
    set ::clock_tree_built 1
    set ::scan_free 1
    read_sdc $out.sdc
} else {
    puts "views check: reading $::env(VIEWS_SDC)"
    read_sdc $::env(VIEWS_SDC)
    puts "views check: read $::env(VIEWS_SDC)"
}
report_checks -path_delay min_max -group_path_count 5 > $out.paths.rpt

proc arrivals {pin clock} {
    sta::with_output_to_variable text { report_arrival $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    list $early $late
}

# The wrapper has no registers to refer to, so each budget that counts from a
# register's clock pin becomes one that counts from the clock port: it adds
# the pin's late arrival to a -max input delay and its early one to a -min,
# and for outputs the other way round.
proc wrapper_constraints {written wrapper} {
    set channel [open $written]
    set text [string map {"\\\n" " "} [read $channel]]
    close $channel
    set lines {}
    foreach statement [split $text "\n"] {
        set command [lindex [split [string trim $statement]] 0]
        if {$command in {create_clock set_clock_uncertainty set_propagated_clock set_load}} {
            lappend lines $statement
        } elseif {$command eq "set_timing_derate" && ![string match "*get_lib_cells*" $statement]} {
            lappend lines $statement
        } elseif {$command in {set_case_analysis set_max_delay set_min_delay set_false_path set_multicycle_path}
                  && ![string match "*get_pins*" $statement]} {
            lappend lines $statement
        } elseif {$command in {set_input_delay set_output_delay}} {
            if {![regexp {^(\S+) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $statement \
                    -> command value middle pin rest]} {
                error "wrapper: no reference pin in: $statement"
            }
            regexp {get_clocks \{([^\}]*)\}} $middle -> clock
            lassign [arrivals [get_pins $pin] $clock] early late
            set side [expr {[string match "* -max*" $middle] ? "max" : "min"}]
            if {$command eq "set_input_delay"} {
                set offset [expr {$side eq "max" ? $late : $early}]
                set value [expr {$value + $offset}]
            } else {
                set offset [expr {$side eq "max" ? $early : $late}]
                set value [expr {$value - $offset}]
            }
            lappend lines [format "%s %.4f %s %s" $command $value $middle $rest]
        }
    }
    set channel [open $wrapper w]
    puts $channel [join $lines "\n"]
    close $channel
}

if {$role eq "design"} {
    write_sdc $out.written.sdc
    wrapper_constraints $out.written.sdc $out.wrapper.sdc
}

# Worst slack of a port's paths by side, leaving out path delays (the
# bounds set with set_max_delay), which are counted apart
proc port_slacks {object} {
    set option [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
    set worst [dict create max none min none bound none]
    foreach end [find_timing_paths $option $object -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        set side [expr {[$end is_path_delay] ? "bound" : [$end min_max]}]
        if {[dict get $worst $side] eq "none" || $slack < [dict get $worst $side]} { dict set worst $side $slack }
    }
    dict map {side slack} $worst { expr {$slack eq "none" ? "none" : [format %.2f $slack]} }
}

proc all_slacks {} {
    set result {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set name [get_full_name $port]
        dict set result $name [port_slacks $port]
    }
    return $result
}

# The model cannot credit the clock path that its registers share with the
# register that a budget counts from, so the top is timed both with and
# without that credit
set slacks [all_slacks]
if {$role eq "design"} {
    set ::sta_crpr_enabled 0
    set bare [all_slacks]
} else {
    set bare $slacks
}
set channel [open $out.slacks w]
dict for {port worst} $slacks {
    set plain [dict get $bare $port]
    puts $channel [list $port [dict get $worst max] [dict get $worst min] [dict get $plain max] [dict get $plain min] \
        [dict get $worst bound]]
}
close $channel
puts "views check: [dict size $slacks] ports timed ($role)"
