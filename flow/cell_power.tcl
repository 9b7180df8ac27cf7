# Standard-cell power of one level at the typical corner, for the floorplan IR run
source flow/common.tcl

read_libraries
read_db $::env(POWER_DB)
read_sdc $::env(CONSTRAINTS_DIR)/$level.func.sdc
set_power_activity -input -activity $::env(POWER_ACTIVITY)

set corner [sta::cmd_corner]
set cells 0.0
foreach inst [get_cells -hierarchical *] {
    if {[[sta::sta_to_db_inst $inst] getMaster] eq "NULL"} continue
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    set cells [expr {$cells + [lindex [sta::instance_power $inst $corner] 3]}]
}
puts [format "cell power: %s %.3f mW at input activity %s" $level [expr {1e3 * $cells}] $::env(POWER_ACTIVITY)]
set channel [open $::env(POWER_OUT) w]
puts $channel $cells
close $channel
