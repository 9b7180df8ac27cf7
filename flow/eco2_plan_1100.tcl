# ECO 2 of the 1.1 GHz grade on release 1.2's top (names of its final netlist)

# ERROR_TAG clears only with data bit 15. eco1_net_105 is the qualified write
# strobe, which only the error tag's clear reads, so the strobe's own AND
# (eco1_83) takes write_hold (eco1_net_103) through an AND with
# u_ring_node/data_hold[15] (_1804_) on its A input. The strobe's wires stay
# as they are, and the edit lies beside the ring node. The spare AO22 is the
# AND, its B pair left on the tie.
set clear_and [eco2_spare mux2 eco1_83]
eco2_net eco2_write_bit15
eco2_connect $clear_and A1 eco1_net_103
eco2_connect $clear_and A2 _1804_
eco2_connect $clear_and Y eco2_write_bit15
eco2_connect eco1_83 A eco2_write_bit15

# REVISION 0x0103: bit 0 reads the tie-high of bit 1
eco2_connect eco1_96 A eco1_net_137

# desc_valid's hold chain
if {[info exists ::env(ECO2_DESC_TAP)]} {
    set desc_tap $::env(ECO2_DESC_TAP)
} else {
    set desc_tap none
}
switch $desc_tap {
    none {}
    hold_cell {
        set tap [eco2_spare buf eco1_10]
        eco2_net eco2_desc_check
        eco2_connect $tap A net19920
        eco2_connect $tap Y eco2_desc_check
        eco2_connect eco1_10 A eco2_desc_check
    }
    port {
        set tap [eco2_spare buf hold20212]
        eco2_net eco2_desc_check
        eco2_connect $tap A desc_valid
        eco2_connect $tap Y eco2_desc_check
        eco2_connect eco1_10 A eco2_desc_check
    }
    port_edge {
        set tap [eco2_spare buf desc_valid]
        eco2_net eco2_desc_check
        eco2_connect $tap A desc_valid
        eco2_connect $tap Y eco2_desc_check
        eco2_connect eco1_10 A eco2_desc_check
    }
    port2 {
        set first [eco2_spare buf hold20212]
        set second [eco2_spare buf eco1_10]
        eco2_net eco2_desc_check_port
        eco2_net eco2_desc_check
        eco2_connect $first A desc_valid
        eco2_connect $first Y eco2_desc_check_port
        eco2_connect $second A eco2_desc_check_port
        eco2_connect $second Y eco2_desc_check
        eco2_connect eco1_10 A eco2_desc_check
    }
    default { error "eco2: no tap $desc_tap" }
}
