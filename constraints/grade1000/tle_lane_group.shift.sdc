# tle_lane_group, scan shift (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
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

# Shift: clock gates pass the clock, reset synchronizers pass the resets and
# every scan flop takes SI
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Every port at the tester's budget; chain 12 and the ring belong to ring_clk
set ring_inputs [get_ports {ring_in_* scan_in[12]}]
set ring_outputs [get_ports {ring_out_* scan_out[12]}]
set main_inputs [all_inputs -no_clocks]
foreach port [concat $ring_inputs [get_ports {rst_n ring_rst_n}]] {
    set main_inputs [delete_from_list $main_inputs $port]
}
set main_outputs [all_outputs]
foreach port $ring_outputs { set main_outputs [delete_from_list $main_outputs $port] }

set_input_delay {*}$main -max 4500 $main_inputs
set_input_delay {*}$main -min 0 $main_inputs
set_output_delay {*}$main -max 4500 $main_outputs
set_output_delay {*}$main -min 0 $main_outputs
set_input_delay {*}$ring -max 4500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Resets
set resets [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$main -max 4500 $resets
set_input_delay {*}$main -min 0 $resets

# The resets pass the synchronizers' bypass to every reset in this mode and
# still reach their asynchronous pins; both keep a bound of one shift period
# and no hold check.
set_max_delay 10000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Functional paths between ring_clk and clk stay in place while shifting;
# each direction keeps the functional bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
