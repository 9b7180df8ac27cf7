# Static IR drop of the top at the floorplan, fed at the bumps by points or by pads
source flow/common.tcl
source flow/$level.tcl

read_libraries
read_db $::env(IR_DB)
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance; these are sign-off's values
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Power of every instance at the planned margin: standard cells from their
# Liberty at the given input activity, SRAMs from their figures, and each
# partition its own cells and eight staging SRAMs spread over its supply pins
set scale $::env(IR_SCALE)
set volts $::env(IR_VOLTS)
set partition_cells [string trim [read [open $::env(IR_PARTITION_POWER)]]]
set_power_activity -input -activity $::env(POWER_ACTIVITY)
set corner [sta::cmd_corner]
set totals {cells 0.0 srams 0.0 partitions 0.0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $partition_master} {
        set power [expr {$partition_cells + 8 * 2.5e-3}]
        set kind partitions
    } elseif {$master eq $macro_master} {
        set power 6.0e-3
        set kind srams
    } else {
        set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 3]
        set kind cells
    }
    dict set totals $kind [expr {[dict get $totals $kind] + $power}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $power}]
}
puts [format "ir power: top cells %.2f mW, landing SRAMs %.2f mW, partitions %.2f mW, times %s: %.1f mW" \
    {*}[lmap kind {cells srams partitions} { expr {1e3 * [dict get $totals $kind]} }] $scale \
    [expr {1e3 * $scale * ([dict get $totals cells] + [dict get $totals srams] + [dict get $totals partitions])}]]

# The grid's block pins cover every M9 strap, and the solver would feed the
# rails over all of them. They become plain wires here, so that the bumps
# alone feed the rails.
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $bpin
        }
    }
}

# One run a rail and feed; the drop is read from the pins' voltages
set out $::env(IR_OUT)
file mkdir $out
foreach net {VDD VSS} {
    set supply [expr {$net eq "VDD" ? $volts : 0.0}]
    set_pdnsim_net_voltage -net $net -voltage $supply
    foreach feed {point pad} {
        analyze_power_grid -net $net -vsrc $::env(IR_SOURCES)/$feed.$net.vsrc \
            -voltage_file $out/$feed.$net.voltage.csv
        set worst 0.0
        set channel [open $out/$feed.$net.voltage.csv]
        gets $channel
        while {[gets $channel line] >= 0} {
            set fields [split $line ,]
            set drop [expr {abs([lindex $fields end] - $supply)}]
            if {$drop > $worst} { set worst $drop }
        }
        close $channel
        puts [format "ir drop: %s %-5s %.2f mV, %.2f%% of %.2f V" $net $feed [expr {1e3 * $worst}] \
            [expr {100.0 * $worst / $volts}] $volts]
    }
}
