# duranta_tle, 1.1 GHz grade: back-end settings

# The grade's mean arrival came out 8.7 ps early at SS in the flow, and 10.8
# ps in make clock-arrival, where the smallest step of the common cells, 19.7
# ps, overshoots by 11 ps and the hold cells' are larger still (49 to 78 ps):
# stronger buffers, whose own delay is smaller, are tried at the root too
lappend clock_delay_cells BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL

# Flat timing's reference register sits 6 to 10 ps before the top's own at
# SS and about 2 ps after it at FF on this grade's layouts (1.0: some 65 ps
# before), so the top's scan ports keep 10 ps in hand for it, and its
# functional inputs 8 ps on hold, which flat timing read 2.1 ps short at SS
# on m_axi_rvalid without it (run 7). At 12 ps the same input missed setup
# by 1.2 ps (run 18).
set flat_reference_offset 10
set flat_hold_inputs {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* desc_valid desc_data* replay_req}
set flat_hold_offset 8

# Hold repair pads with SLVT buffers alone. Their delay at SS is about 1.6
# times that at FF, against 2.1 for BUFx2_ASAP7_75t_R and 2.3 for the kit's
# delay cells of any threshold voltage (HB*), so the same hold at FF costs
# the inputs less setup at SS: m_axi_rvalid lost 39.6 ps at SS to one RVT
# hold buffer on run 19, and missed flat setup by 2.3 ps.
set hold_avoid_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L */HB*_ASAP7_75t_*}

# The last repair on extracted wires keeps 30 ps in hand for setup, since
# the input paths came out of it within a few ps of their margin and moved
# by some 10 ps between runs
set eco_setup_margin 30

# Setup repair runs more rounds on the port paths, which the shorter period
# leaves with the least slack
set repair_effort high

# In the shift mode rst_n reaches the outputs through the reset
# synchronizers' bypass with 4.5 ns of budget at each end of a 10 ns cycle,
# which the functional 2 ns reset bound does not hold (rst_n to replay_ready
# missed by 3.8 ps at SS on run 17). With the functional budgets of 500 ps
# in and at most 500 ps out, 1850 ps keeps that path under 850 ps.
set shift_reset_bound 1850

# The partitions' chain outputs must leave them 755 ps ahead of the next edge
# (their budget), and the top's routes to its ports needed up to 761 ps on
# run 22: the flow times those ports 15 ps tighter than their budget
set partition_chain_output_offset 15
