# Static IR drop of the top at the floorplan, fed at the bumps by points or by pads
source flow/common.tcl
source flow/$level.tcl

read_libraries
read_db $::env(IR_DB)
read_sdc $::env(CONSTRAINTS_DIR)/$level.func.sdc
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance; these are sign-off's values
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Power of every instance at the planned margin: standard cells from their
# Liberty at the given input activity, the landing SRAMs from their Liberty
# plus their figure (sign-off adds the figure to the SRAM's own power), and
# each partition its own cells and eight staging SRAMs at their figure. The
# partition's power file holds its cells alone, so the staging SRAMs' own
# Liberty power is missing here.
set scale $::env(IR_SCALE)
set volts $::env(IR_VOLTS)
set partition_cells [string trim [read [open $::env(IR_PARTITION_POWER)]]]
set_power_activity -input -activity $::env(POWER_ACTIVITY)
set corner [sta::cmd_corner]
set totals {cells 0.0 srams 0.0 partitions 0.0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $partition_master} {
        set power [expr {$partition_cells + 8 * $staging_sram_mw * 1e-3}]
        set kind partitions
    } elseif {$master eq $macro_master} {
        set power [expr {[lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 3] + $landing_sram_mw * 1e-3}]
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

# One run for each rail and feed; the drop is read from the pins' voltages
set out $::env(IR_OUT)
file mkdir $out
proc solve {net feed name} {
    set supply [expr {$net eq "VDD" ? $::volts : 0.0}]
    set_pdnsim_net_voltage -net $net -voltage $supply
    analyze_power_grid -net $net -vsrc $::env(IR_SOURCES)/$feed.$net.vsrc -voltage_file $::out/$name.$net.voltage.csv
    set worst 0.0
    set channel [open $::out/$name.$net.voltage.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        set drop [expr {abs([lindex [split $line ,] end] - $supply)}]
        if {$drop > $worst} { set worst $drop }
    }
    close $channel
    puts [format "ir drop: %s %-6s %.2f mV, %.2f%% of %.2f V" $net $name [expr {1e3 * $worst}] \
        [expr {100.0 * $worst / $::volts}] $::volts]
}
foreach net {VDD VSS} {
    foreach feed {point pad} { solve $net $feed $feed }
}

# Sign-off's solver takes a partition's whole load at the middle of each of
# its supply pins, while this one spreads it along them, which reads the drop
# at the partitions at about 0.6 times sign-off's. So the pads are solved
# once more with each partition's load at the pins' middles: the pins become
# plain wires, and a copy of the abstract whose supply pins are cut to 0.4 um
# at their middles stands in for the partition. That figure reads about 1.2
# times sign-off's, because sign-off's solver also joins the middles of a
# partition's pins in one node, so that its better fed pins carry more.
foreach inst [masters_named $partition_master] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
        set wire [odb::dbSWire_create $net ROUTED]
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            odb::dbSBox_create $wire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
        }
    }
}
set abstract ""
foreach lef $::env(MACRO_LEFS) {
    set channel [open $lef]
    set text [read $channel]
    close $channel
    if {[regexp "\nMACRO $partition_master\n" $text]} { set abstract $text }
}
if {$abstract eq ""} { error "no abstract of $partition_master among the macro LEFs" }
set lumped ${partition_master}_ir
set lines {}
set supply_pin 0
foreach line [split $abstract "\n"] {
    if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line]} { set supply_pin 1 }
    if {[regexp {^\s*END (VDD|VSS)\s*$} $line]} { set supply_pin 0 }
    if {$supply_pin && [regexp {^(\s*RECT)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x0 y0 x1 y1]} {
        set middle [expr {($x0 + $x1) / 2.0}]
        set line [format "%s %.3f %s %.3f %s ;" $head [expr {$middle - 0.2}] $y0 [expr {$middle + 0.2}] $y1]
    }
    lappend lines [regsub "^(MACRO|END|  FOREIGN) $partition_master\\M" $line "\\1 $lumped"]
}
set channel [open $out/$lumped.lef w]
puts $channel [join $lines "\n"]
close $channel
read_lef $out/$lumped.lef
foreach inst [masters_named $partition_master] {
    if {![$inst swapMaster [[ord::get_db] findMaster $lumped]]} { error "[$inst getName] cannot take $lumped" }
}
foreach net {VDD VSS} { solve $net pad lumped }
