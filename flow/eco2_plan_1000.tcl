# ECO 2 of the 1.0 GHz grade on release 1.2's top (names of its final netlist)

# ERROR_TAG clears only with data bit 15. eco1_net_131 is the qualified write
# strobe, read by the error tag's clear alone (eco1_212 and eco1_214), so an
# AND with u_ring_node/data_hold[15] in front of both readers gates exactly
# that clear. The spare AO22 is the AND, its B pair left on the tie.
set clear_and [eco2_spare mux2 eco1_214]
eco2_net eco2_error_tag_clear
eco2_connect $clear_and A1 eco1_net_131
eco2_connect $clear_and A2 _1809_
eco2_connect $clear_and Y eco2_error_tag_clear
eco2_connect eco1_212 A eco2_error_tag_clear
eco2_connect eco1_214 A2 eco2_error_tag_clear

# REVISION 0x0103: bit 0 reads the tie-high of bit 1
eco2_connect eco1_124 A eco1_net_160
