# Mean clk arrival at the top's registers at one corner, on the routed top
# with the partition's views
foreach lib $::env(ARRIVAL_LIBS) { read_liberty $lib }
read_verilog $::env(ARRIVAL_NETLIST)
link_design $::env(ARRIVAL_TOP)
read_spef $::env(ARRIVAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/$::env(ARRIVAL_TOP).func.sdc

set channel [open $::env(ARRIVAL_OUT) w]
puts $channel [format %.2f [mean_clock_arrival clk]]
close $channel
puts [format "arrival: %s %s mean clk arrival %.1f ps" $::env(ARRIVAL_TOP) $::env(ARRIVAL_CORNER) [mean_clock_arrival clk]]
