# Floorplan, taps, grid, pins and scan flops of one level
source flow/common.tcl
source flow/scan.tcl
source flow/$level.tcl

read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design $level
read_constraints

initialize_block
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# Macros, taps and grid
place_block_macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
source $power_grid

place_block_pins

# Scan flops; the chains are stitched after global placement
scan_swap [file join [file dirname $::env(NETLIST)] nonscan.txt]

# Swapped masters keep no supply connection of their own
global_connect

save_stage floorplan
