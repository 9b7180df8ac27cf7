# duranta_tle, 1.1 GHz grade: back-end settings

# Mean register arrival of release 1.0 at SS and FF (ps), which the parent's
# clocking of the ports assumes; the last ECO adds root delay to meet it
set clock_arrival_targets {slow 498.5 fast 283.1}
set clock_delay_cells {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}

# Flat timing's reference register sits 6 to 10 ps before the top's own at
# SS and about 2 ps after it at FF on this grade's layouts (1.0: some 65 ps
# before), so the top's scan ports keep 10 ps in hand for it, and its
# functional inputs 12 ps on hold, which flat timing read 2.1 ps short at SS
# on m_axi_rvalid without it
set flat_reference_offset 10
set flat_hold_inputs {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* desc_valid desc_data* replay_req}
set flat_hold_offset 12

# Setup repair runs more rounds on the port paths, which the shorter period
# leaves with the least slack
set repair_effort high
