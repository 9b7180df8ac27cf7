# Constraints of one level and mode as the timer holds them, for the hand-off
source flow/common.tcl

set mode $::env(VIEW_MODE)
set views $::env(VIEWS_OUT)
set work $::env(VIEWS_WORK)
file mkdir $views $work

# All three corners, so that each port budget takes the register nearest the
# mean clock arrival at every corner
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $::env(VIEW_CELL_LIBS_$corner) $::env(MACRO_LIBS) $::env(VIEW_BLOCK_LIBS_$corner)] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

set source_sdc $::env(CONSTRAINTS_DIR)/$level.$mode.sdc
set ::clock_tree_built 1
read_sdc $source_sdc
write_sdc $work/$level.$mode.written.sdc

# Exceptions and their reasons
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
    set_disable_timing set_clock_groups}
set value_options {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through
    -group -comment -name}

proc object_names {objects} {
    set names {}
    foreach object $objects {
        if {[regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
            lappend names [expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}]
        } elseif {[llength $object] > 1} {
            lappend names {*}[object_names $object]
        } else {
            lappend names $object
        }
    }
    lsort -unique $names
}

# The command, its flags and value, and the names that it applies to
proc exception_key {command args} {
    set flags {}
    set values {}
    set objects {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in $::value_options} {
            incr index
            dict lappend objects $word {*}[object_names [lindex $args $index]]
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            lappend flags $word
        } elseif {[string is double -strict $word]} {
            lappend values [expr {double($word)}]
        } else {
            dict lappend objects objects {*}[object_names $word]
        }
    }
    set objects [dict map {option names} $objects { lsort -unique $names }]
    list $command [lsort $flags] $values $objects
}

# Run at the top level, where the constraints left their own variables
proc key_of_statement {statement} {
    set command [lindex [regexp -inline {^\s*(\S+)} $statement] 1]
    uplevel #0 [list exception_key $command] [string range [string trimleft $statement] [string length $command] end]
}

# The statements of a file, each with the comment block above its group of
# lines; a group that follows a blank line has none
proc sdc_statements {file} {
    set channel [open $file]
    set text [string map {"\\\n" " "} [read $channel]]
    close $channel
    set statements {}
    set block {}
    set reason {}
    set previous blank
    foreach line [split $text "\n"] {
        set words [string trim $line]
        if {$words eq ""} {
            set previous blank
        } elseif {[string index $words 0] eq "#"} {
            if {$previous ne "comment"} { set block {} }
            lappend block $words
            set previous comment
        } else {
            if {$previous eq "comment"} { set reason $block }
            if {$previous eq "blank"} { set reason {} }
            lappend statements [list $words $reason]
            set previous code
        }
    }
    return $statements
}

proc is_exception {statement} {
    expr {[lindex [split [string trim $statement]] 0] in $::exception_commands}
}

set reasons {}
foreach item [sdc_statements $source_sdc] {
    lassign $item statement reason
    if {![is_exception $statement]} continue
    lappend reasons [list [key_of_statement $statement] $reason $statement]
}

# A written exception takes the reason of a source exception with the same
# command, flags and value whose names include all of its own
proc covers {source written} {
    lassign $source command flags values objects
    lassign $written written_command written_flags written_values written_objects
    if {$command ne $written_command || $flags ne $written_flags} { return 0 }
    if {[llength $values] != [llength $written_values]} { return 0 }
    foreach value $values written_value $written_values {
        if {abs($value - $written_value) > 1e-6 * max(1.0, abs($value))} { return 0 }
    }
    if {[lsort [dict keys $objects]] ne [lsort [dict keys $written_objects]]} { return 0 }
    dict for {option names} $written_objects {
        foreach name $names { if {$name ni [dict get $objects $option]} { return 0 } }
    }
    return 1
}

set channel [open $work/$level.$mode.written.sdc]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

set output {}
set written {}
set missing 0
set last_reason {}
set used {}
for {set index 0} {$index < [llength $lines]} {incr index} {
    set first $index
    set statement [lindex $lines $index]
    while {[string index $statement end] eq "\\" && $index + 1 < [llength $lines]} {
        incr index
        set statement "[string range $statement 0 end-1] [string trim [lindex $lines $index]]"
    }
    set text [lrange $lines $first $index]

    # With three corners the timer writes each SRAM derate three times
    if {[string match "set_timing_derate *" $statement]} {
        if {[dict exists $written $statement]} continue
        dict set written $statement 1
    }
    if {![is_exception $statement]} {
        lappend output {*}$text
        if {[string trim $statement] ne ""} { set last_reason {} }
        continue
    }
    set key [key_of_statement $statement]
    set reason {}
    foreach candidate $reasons {
        lassign $candidate source_key source_reason
        if {[covers $source_key $key]} {
            set reason $source_reason
            dict lappend used [lsearch -exact $reasons $candidate] $key
            break
        }
    }
    if {$reason eq ""} {
        puts "views: FAIL, no reason in $source_sdc for: [join $text { }]"
        incr missing
        continue
    }
    if {$reason ne $last_reason} { lappend output {*}$reason }
    lappend output {*}$text
    set last_reason $reason
}

# Every exception of the source must be in the written file
for {set index 0} {$index < [llength $reasons]} {incr index} {
    if {![dict exists $used $index]} {
        puts "views: FAIL, the timer wrote nothing for: [lindex $reasons $index 2]"
        incr missing
    }
}
if {$missing} { error "views: $missing exceptions of $level $mode without a reason or a written form" }

set channel [open $views/$level.$mode.sdc w]
puts $channel [join $output "\n"]
close $channel
puts "views: $level $mode constraints written, [llength $reasons] exceptions with their reasons"
