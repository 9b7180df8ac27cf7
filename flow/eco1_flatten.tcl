# A synthesized level, linked flat as the layout reads it
source flow/common.tcl

read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design $level
write_verilog $::env(FLAT_NETLIST)
