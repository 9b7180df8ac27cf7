# Cell power of one level at the typical corner, one activity file at a time
source flow/common.tcl

read_libraries
read_db $::env(POWER_DB)
read_sdc $::env(CONSTRAINTS_DIR)/$level.func.sdc
source $platform/setRC.tcl
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}

# The timer gives a clock pin its clock's activity over any annotation, which
# would hide gating. The clocks are removed once drives and loads are set, so
# every pin keeps its simulated activity.
set sinks [all_registers -clock_pins]
foreach inst [get_cells *] {
    if {[string match ICG* [get_property $inst ref_name]]} {
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin lib_pin_name] eq "CLK"} { lappend sinks $pin }
        }
    }
}
delete_clock [all_clocks]

# Without a clock tree, a clock net is one driver for thousands of pins. Its
# sinks get the slew that the partition's tree gives at the typical corner.
if {$::env(POWER_CLOCK_SLEW) ne ""} {
    set_assigned_transition $::env(POWER_CLOCK_SLEW) $sinks
    puts "power: clock sinks at $::env(POWER_CLOCK_SLEW) ps"
}

# SRAMs are counted apart, by their figures; wires that a hardened block drives count as cells
set srams {}
foreach inst [get_cells *] {
    if {[string match fakeram* [get_property $inst ref_name]]} { lappend srams $inst }
}
puts "power: [llength $srams] SRAMs left out of the cell power"

set corner [sta::cmd_corner]
set channel [open $::env(POWER_OUT) w]
foreach {name saif} $::env(POWER_RUNS) {
    puts "power run: $name"
    read_saif -scope power $saif
    report_activity_annotation
    report_power

    set total [lindex [sta::design_power $corner] 3]
    set sram 0.0
    foreach inst $srams {
        set sram [expr {$sram + [lindex [sta::instance_power $inst $corner] 3]}]
    }
    set cells [expr {1e3 * ($total - $sram)}]
    puts [format "power: %s cells %.4f mW, SRAMs by their views %.4f mW" $name $cells [expr {1e3 * $sram}]]

    # Hold repair's cells, for the share of power that hold costs
    set hold 0.0
    set hold_cells [get_cells -quiet hold*]
    foreach inst $hold_cells {
        set hold [expr {$hold + [lindex [sta::instance_power $inst $corner] 3]}]
    }
    puts [format "power: %s hold cells %.4f mW in %d cells" $name [expr {1e3 * $hold}] [llength $hold_cells]]
    puts $channel [format "%s %.6f %.6f" $name $cells [expr {1e3 * $sram}]]
}
close $channel
