# laypnr's own options for the back-end steps in flow/

proc tool_step_options {step} {
    switch $step {
        clock_tree {
            # The tree builder spends skew on timing unless a limit bounds it
            list -max_skew $::clock_max_skew
        }
        default { list }
    }
}
