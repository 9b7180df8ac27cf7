# laypnr's own options for the back-end steps in flow/

proc tool_step_options {step} {
    switch $step {
        clock_tree {
            # The tree builder spends skew on timing unless a limit bounds it
            list -max_skew $::clock_max_skew
        }
        hold {
            # Where the flow asks for padding only at ends that miss, hold
            # repair leaves the ends that meet the margin as they are
            if {[info exists ::hold_pad_missed_only] && $::hold_pad_missed_only} {
                list -hold_missed_only
            } else {
                list
            }
        }
        default { list }
    }
}
