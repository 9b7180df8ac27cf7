# Views, netlist and constraints of one level at the slow corner
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

proc read_lefs {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
}

proc read_libraries {} {
    foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
}

# The flow times shift paths together with the functional ones
proc read_constraints {} {
    set ::scan_free 1
    read_sdc $::env(CONSTRAINTS_DIR)/$::level.func.sdc
    source $::platform/setRC.tcl
    set_dont_use $::env(DONT_USE)
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc report_stage {name} {
    set block [ord::get_db_block]
    set core_area [core_area]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    puts [format "%s: instances %d utilization %.1f%% wns %.1f tns %.1f" $name \
        [llength [$block getInsts]] [expr {100.0 * $used / $core_area}] \
        [sta::worst_slack -max] [sta::total_negative_slack -max]]
}

# A speed grade other than the 1.0 GHz one changes settings in
# flow/gradeNNNN/NAME.tcl, read after the level's own file NAME.tcl
proc grade_settings {name} {
    if {![info exists ::env(GRADE)] || $::env(GRADE) eq "1000"} return
    set file flow/grade$::env(GRADE)/$name.tcl
    if {[file exists $file]} {
        uplevel #0 [list source $file]
        puts "grade: $::env(GRADE) settings from $file"
    }
}
