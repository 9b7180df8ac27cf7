# laypnr's own settings for the top's back-end steps in flow/

proc tool_top_step_options {step} {
    switch $step {
        repair {
            # Long late wires between the ports and the far partitions get
            # wider wires on the upper layers where that gains time
            list -wide_late_nets 4
        }
        default { list }
    }
}
