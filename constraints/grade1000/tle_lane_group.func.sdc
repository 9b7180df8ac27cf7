# tle_lane_group, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The staging SRAMs have a typical view only, so their arcs get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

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

# Fill link and replay control from the top, which brings them up to 614 ps
# after the mean arrival
set link_inputs [get_ports {fill_* replay_*}]
set_input_delay {*}$main -max 640 $link_inputs
set_input_delay {*}$main -min 0 $link_inputs

# Status to the scheduler, which the top needs up to 493 ps ahead of the
# next edge, held until 42 ps after the mean arrival, where the top needs up
# to 32 ps
set_output_delay {*}$main -max 520 [get_ports stat_*]
set_output_delay {*}$main -min -42 [get_ports stat_*]

# Array edge, through the top's port buffers, which take up to 482 ps; held
# until 28 ps after the mean arrival, where the top needs up to 17 ps
set_output_delay {*}$main -max 510 [get_ports edge_*]
set_output_delay {*}$main -min -28 [get_ports edge_*]

# Configuration ring
set_input_delay {*}$ring -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Test ports: chains 0 to 11 on clk, chain 12 on ring_clk. In place the
# top's routes bring scan_in no earlier than 17 ps after a copy's mean
# register arrival, so its minimum stays at 0. scan_out must leave up to
# 680 ps (chain 0), 711 ps (chains 1 to 7) and 700 ps (chains 8 to 11) ahead
# of the next edge, and is held until 37 ps after the mean arrival, where the
# top needs up to 26 ps. The partition's paths from the chain tails to these
# pins differ by up to 40 ps, and chain 0's, the slowest, leaves it 710 ps at
# most, so no single budget fits every chain output. Chains 8 to 11 get
# 715 ps: on the ECO's top, whose extraction gives the cuts their via
# resistance, the copies' mean arrival reads 10 to 19 ps later than on the
# extraction that the figures above came from, and u_group2's scan_out[11]
# needs 710.8 ps at SS.
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$main -max 500 $test_controls
set_input_delay {*}$main -min 0 $test_controls
set main_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set main_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$main -max 500 $main_scan_inputs
set_input_delay {*}$main -min 0 $main_scan_inputs
set_output_delay {*}$main -max 695 [get_ports {scan_out[0]}]
set_output_delay {*}$main -max 723 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$main -max 715 [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$main -min -37 $main_scan_outputs

# scan_en is held at 0 in this mode, so every scan flop takes D and no chain
# head captures what the chain inputs bring: their setup paths are false
# here (make scan-setup-proof proves, with scan_en at 0, that no register and
# no output depends on them), and the shift mode times them at its own clock.
# Their hold check stays in both modes. The partition's timing views keep the
# setup arcs, so that the top's shift mode times them too.
if {![info exists ::chain_setup_timed]} {
    set_false_path -setup -from $main_scan_inputs
}
set_input_delay {*}$ring -max 500 [get_ports {scan_in[12]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[12]}]
set_output_delay {*}$ring -max 500 [get_ports {scan_out[12]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[12]}]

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

# Ring handshake between ring_clk and clk: request and acknowledge pass
# two-flop synchronizers and address and data are held while they cross, so
# each direction is bounded to one clk period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
