# ECO 2 of the 1.0 GHz grade on release 1.2's top (names of its final netlist)

# ERROR_TAG clears only with data bit 15. eco1_net_131 is the qualified write
# strobe, which only the error tag's clear reads, so the strobe's own AND
# (eco1_109) takes write_hold (eco1_net_130) through an AND with
# u_ring_node/data_hold[15] (_1809_) on its B input. The strobe's wires stay
# as they are, and the edit lies beside the ring node. The spare AO22 is the
# AND, its B pair left on the tie.
set clear_and [eco2_spare mux2 eco1_109]
eco2_net eco2_write_bit15
eco2_connect $clear_and A1 eco1_net_130
eco2_connect $clear_and A2 _1809_
eco2_connect $clear_and Y eco2_write_bit15
eco2_connect eco1_109 B eco2_write_bit15

# REVISION 0x0103: bit 0 reads the tie-high of bit 1
eco2_connect eco1_124 A eco1_net_160
