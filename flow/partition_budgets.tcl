# Port budgets of the partition as the routed top sees them at one corner.
# A budget counts from the mean clk arrival at the partition's registers. In
# place, that mean lies some 29 ps (SS) before the partition-alone figure,
# whose constraints drive clk through a BUFx4 where the top has its trunk,
# so each copy's mean comes from a flat session.
set corner $::env(BUDGET_CORNER)
foreach lib $::env(BUDGET_LIBS) { read_liberty $lib }
foreach netlist $::env(BUDGET_NETLISTS) { read_verilog $netlist }
link_design $::env(BUDGET_TOP)
read_spef $::env(BUDGET_SPEF)
set copies [get_cells -filter "ref_name == $::env(BUDGET_PARTITION)"]
if {$::env(BUDGET_ROLE) eq "flat"} {
    foreach inst [get_cells -filter "ref_name == $::env(BUDGET_PARTITION)"] {
        read_spef -path [get_full_name $inst] $::env(BUDGET_PARTITION_SPEF)
    }
}
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/$::env(BUDGET_TOP).func.sdc

# Flat: each copy's mean register arrival, midway between early and late
if {$::env(BUDGET_ROLE) eq "flat"} {
    set sums {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        if {![regexp {^(u_group\d)/} [get_full_name $pin] -> copy]} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} continue
        dict incr counts $copy
        dict set sums $copy [expr {[expr {[dict exists $sums $copy] ? [dict get $sums $copy] : 0.0}] + ($late + $early) / 2}]
    }
    set channel [open $::env(BUDGET_OUT) w]
    dict for {copy sum} $sums {
        set mean [expr {$sum / [dict get $counts $copy]}]
        puts $channel "$copy [format %.2f $mean]"
        puts [format "budgets: %s mean register arrival %.1f ps at %s (%d registers)" $copy $mean $corner \
            [dict get $counts $copy]]
    }
    close $channel
    exit 0
}

set means [dict create {*}[read [open $::env(BUDGET_MEANS)]]]
set period [get_property [get_clocks clk] period]
set channel [open $::env(BUDGET_OUT) w]
puts $channel [join {instance pin direction reference input_max input_min output_max output_min} "\t"]
foreach inst $copies {
    set reference [dict get $means [get_full_name $inst]]
    foreach pin [get_pins -of_objects $inst] {
        set name [get_property $pin lib_pin_name]
        if {$name eq "clk" || $name eq "ring_clk"} continue
        set direction [get_property $pin direction]
        set values [lrepeat 4 -]
        if {$direction eq "input"} {
            set late [get_property $pin arrival_max]
            set early [get_property $pin arrival_min]
            if {$late ne "" && $late > -1e20} { lset values 0 [format %.1f [expr {$late - $reference}]] }
            if {$early ne "" && $early < 1e20} { lset values 1 [format %.1f [expr {$early - $reference}]] }
        } else {
            set late [get_property $pin required_max]
            set early [get_property $pin required_min]
            if {$late ne "" && $late < 1e20} { lset values 2 [format %.1f [expr {$period + $reference - $late}]] }
            if {$early ne "" && $early > -1e20} { lset values 3 [format %.1f [expr {$reference - $early}]] }
        }
        puts $channel [join [list [get_full_name $inst] $name $direction [format %.1f $reference] {*}$values] "\t"]
    }
}
close $channel
puts "budgets: $::env(BUDGET_TOP) at $corner written to $::env(BUDGET_OUT)"
