# Timing of ECO 2's named ends and paths on a top database and its SPEF:
# the ends behind desc_valid's hold chain, the descriptor check's own path,
# and the error tag's clear from data bit 15 of the ring node
source flow/common.tcl
source flow/backend.tcl
source flow/scan.tcl
source flow/$level.tcl
source flow/$level.backend.tcl
source flow/eco1_edit.tcl
source flow/eco2_edit.tcl

read_top_libraries
read_db $::env(ECO2_DB)
read_spef -corner slow $::env(ECO2_SPEF)
read_spef -corner fast $::env(ECO2_SPEF)
read_clocked_constraints
flow_constraints
set name $::env(ECO2_NAME)
eco2_report_ends $name $eco2_ends

set out $::env(ECO2_REPORT)
set bit15 [get_pins {u_ring_node/data_hold[15]$_DFFE_PP_/CLK}]
set tag_flops [get_pins -of_objects [get_cells {u_regs/error_tag*}] -filter "direction == input && name == D"]
set channel [open $out w]
foreach scene {slow fast} {
    set paths [find_timing_paths -from $bit15 -to $tag_flops -path_delay max -scene $scene -group_path_count 1]
    if {![llength $paths]} {
        if {$name ne "start"} { error "eco2: no path from data_hold\[15\] to the error tag at $scene" }
        puts "$name: clear from data_hold\[15\] $scene: no path, since the clear reads no data bit"
        continue
    }
    set path [lindex $paths 0]
    puts "$name: clear from data_hold\[15\] $scene max slack [sta::format_time [$path slack] 1] to [get_full_name [$path pin]]"
    puts $channel "== clear from u_ring_node/data_hold\[15\], $scene, max"
    close $channel
    report_checks -from $bit15 -to $tag_flops -path_delay max -scene $scene -format full >> $out
    set channel [open $out a]
}
foreach {scene delay} {slow max fast min} {
    puts $channel "== desc_valid to u_desc_queue/bad_event, $scene, $delay"
    close $channel
    report_checks -from [get_ports desc_valid] -to [get_pins {u_desc_queue/bad_event$_SDFF_PP0_/D}] \
        -path_delay $delay -scene $scene -format full >> $out
    set channel [open $out a]
    set path [lindex [find_timing_paths -from [get_ports desc_valid] -to [get_pins {u_desc_queue/bad_event$_SDFF_PP0_/D}] \
        -path_delay $delay -scene $scene] 0]
    puts "$name: descriptor check from desc_valid $scene $delay slack [sta::format_time [$path slack] 1]"
}
close $channel
report_backend_stage $name
