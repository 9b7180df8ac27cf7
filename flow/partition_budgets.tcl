# Port budgets of the partition as the routed top sees them at one corner.
# A budget counts from the partition's mean register arrival, which at the
# top lies at the clk pin's arrival plus the partition's own mean (given by
# BUDGET_PARTITION_MEAN, from a session of the partition alone).
set corner $::env(BUDGET_CORNER)
foreach lib $::env(BUDGET_LIBS) { read_liberty $lib }
foreach netlist $::env(BUDGET_NETLISTS) { read_verilog $netlist }
link_design $::env(BUDGET_DESIGN)
read_spef $::env(BUDGET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/$::env(BUDGET_DESIGN).func.sdc

# The partition alone: its mean register arrival from its clk pin
if {$::env(BUDGET_DESIGN) ne $::env(BUDGET_TOP)} {
    set channel [open $::env(BUDGET_OUT) w]
    puts $channel [format %.2f [mean_clock_arrival clk]]
    close $channel
    puts [format "budgets: %s mean register arrival %.1f ps at %s" $::env(BUDGET_DESIGN) [mean_clock_arrival clk] $corner]
    exit 0
}

set period [get_property [get_clocks clk] period]
set partition_mean $::env(BUDGET_PARTITION_MEAN)
set channel [open $::env(BUDGET_OUT) w]
puts $channel [join {instance pin direction reference input_max input_min output_max output_min} "\t"]
foreach inst [get_cells -filter "ref_name == $::env(BUDGET_PARTITION)"] {
    set clock_pin [get_pins [get_full_name $inst]/clk]
    set reference [expr {([get_property $clock_pin arrival_max_rise] + [get_property $clock_pin arrival_min_rise]) / 2 \
        + $partition_mean}]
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
