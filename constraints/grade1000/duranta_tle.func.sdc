# duranta_tle, functional mode (ps, fF)

# Clocks; the group gates pass clk on to the partitions
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The landing SRAMs have a typical view only, so their arcs get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Test is off in this mode
set_case_analysis 0 [get_ports test_mode]

# Scan is off too; the flow sets scan_free so that shift paths are timed and
# repaired together with the functional ones
if {![info exists ::scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports edge_*]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Descriptor queue
set_input_delay {*}$main -max 500 [get_ports {desc_valid desc_data*}]
set_input_delay {*}$main -min 0 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$main -max 500 [get_ports desc_ready]
set_output_delay {*}$main -min 0 [get_ports desc_ready]

# AXI4 read port
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* m_axi_rid* m_axi_rlast}]
set axi_outputs [get_ports {m_axi_ar* m_axi_rready}]
set axi_outputs [delete_from_list $axi_outputs [get_ports m_axi_arready]]
set_input_delay {*}$main -max 500 $axi_inputs
set_input_delay {*}$main -min 0 $axi_inputs
set_output_delay {*}$main -max 500 $axi_outputs
set_output_delay {*}$main -min 0 $axi_outputs

# Replay requests
set_input_delay {*}$main -max 400 [get_ports replay_req]
set_input_delay {*}$main -min 0 [get_ports replay_req]
set_output_delay {*}$main -max 400 [get_ports replay_ready]
set_output_delay {*}$main -min 0 [get_ports replay_ready]

# Array edge
set_output_delay {*}$main -max 350 [get_ports edge_*]
set_output_delay {*}$main -min 0 [get_ports edge_*]

# Configuration ring
set_input_delay {*}$ring -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Test ports: chain 8 and chain 12 of each group (21, 34, 47, 60) belong to ring_clk
set ring_chains {8 21 34 47 60}
set ring_scan_inputs [get_ports [lmap chain $ring_chains { string cat "scan_in\[" $chain "\]" }]]
set ring_scan_outputs [get_ports [lmap chain $ring_chains { string cat "scan_out\[" $chain "\]" }]]
set main_scan_inputs [get_ports {test_mode scan_en scan_in*}]
foreach port $ring_scan_inputs { set main_scan_inputs [delete_from_list $main_scan_inputs $port] }
set main_scan_outputs [get_ports scan_out*]
foreach port $ring_scan_outputs { set main_scan_outputs [delete_from_list $main_scan_outputs $port] }
set_input_delay {*}$main -max 500 $main_scan_inputs
set_input_delay {*}$main -min 0 $main_scan_inputs
set_output_delay {*}$main -max 500 $main_scan_outputs
set_output_delay {*}$main -min 0 $main_scan_outputs
set_input_delay {*}$ring -max 500 $ring_scan_inputs
set_input_delay {*}$ring -min 0 $ring_scan_inputs
set_output_delay {*}$ring -max 500 $ring_scan_outputs
set_output_delay {*}$ring -min 0 $ring_scan_outputs

# The chain inputs of the partitions on clk (12 of each group, 9 to 59 but
# for the ring's), which run from these ports straight into the chain heads
set partition_chain_inputs {}
foreach first {9 22 35 48} {
    for {set chain $first} {$chain < $first + 12} {incr chain} {
        lappend partition_chain_inputs "scan_in\[$chain\]"
    }
}
# scan_en is held at 0 in this mode, so no chain head captures what these
# inputs bring: their setup paths are false here (make scan-setup-proof
# proves, with scan_en at 0, that no register and no output depends on the
# scan inputs), and the shift mode times them at its own clock. Their hold
# check stays in both modes. The top's timing views keep these setup arcs.
if {![info exists ::chain_setup_timed]} {
    set_false_path -setup -from [get_ports $partition_chain_inputs]
}

# Resets
set resets [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$main -max 500 $resets
set_input_delay {*}$main -min 0 $resets

# Both resets assert asynchronously and are released by the reset
# synchronizers, so their paths keep a bound and no hold check. Two cycles
# leave the assertion well inside the shortest reset (16 cycles) and cover the
# path that the timer also follows through the synchronizers' test bypass,
# which test_mode shuts but whose gate it cannot cut.
set_max_delay 2000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The partitions synchronize both resets themselves; their pins keep the
# same bound.
set_max_delay 2000 -ignore_clock_latency -to [get_pins {u_group*/rst_n u_group*/ring_rst_n}]

# Ring handshake and ring hold between ring_clk and clk: request, acknowledge
# and hold pass two-flop synchronizers and address and data are held while
# they cross, so each direction is bounded to one clk period and has no hold
# check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
