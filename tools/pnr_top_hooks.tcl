# laypnr's own settings for the top's back-end steps in flow/

proc tool_top_step_options {step} {
    switch $step {
        repair {
            # Long late wires between the ports and the far partitions get
            # wider wires on the upper layers where that gains time
            set options [list -wide_late_nets 4]

            # A grade that asks for more effort gets the repair's longer rounds
            if {[info exists ::repair_effort] && $::repair_effort eq "high"} {
                lappend options -effort high
            }
            return $options
        }
        hold {
            # Hold repair otherwise also pads ends that meet the margin, for
            # coupling and variation. On the top that was over 3,000 cells,
            # at ends that meet hold at FF by 10 ps or more without them.
            list -hold_missed_only
        }
        default { list }
    }
}
