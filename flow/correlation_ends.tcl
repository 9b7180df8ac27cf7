# duranta_tle: the slack of every timing end as the flow's last timing reads
# it (both corners in one session, the final extraction, scan_en held at 0 as
# in the functional mode), for comparison with sign-off's. CORR_EXTRACT=1
# extracts the final database again in this session instead of reading its
# SPEF, with the grade's extraction settings (CORR_VIA_RESISTANCE=1 forces
# the via resistance on).
source flow/common.tcl
source flow/backend.tcl
source flow/$level.tcl
source flow/$level.backend.tcl

read_top_libraries
read_db $::env(CORR_DB)
if {[info exists ::env(CORR_VIA_RESISTANCE)] && $::env(CORR_VIA_RESISTANCE) eq "1"} {
    set ::extraction_via_resistance 1
}
if {[info exists ::env(CORR_EXTRACT)] && $::env(CORR_EXTRACT) eq "1"} {
    extract_layout
    set spef $::env(CORR_OUT).spef
    write_spef $spef
} else {
    set spef $::env(CORR_SPEF)
}
read_spef -corner slow $spef
read_spef -corner fast $spef
read_clocked_constraints
set_case_analysis 0 [get_ports scan_en]

set out [open $::env(CORR_OUT) w]
puts $out "scene\tcheck\tendpoint\tstartpoint\tslack_ps"
foreach scene {slow fast} {
    foreach delay {max min} {
        set count 0
        foreach path_end [find_timing_paths -path_delay $delay -scene $scene -group_path_count 100000 \
                              -endpoint_path_count 1 -sort_by_slack] {
            set end [get_full_name [get_property $path_end endpoint]]
            set start [get_full_name [get_property $path_end startpoint]]
            puts $out [format "%s\t%s\t%s\t%s\t%.3f" $scene $delay $end $start [expr {[$path_end slack] * 1e12}]]
            incr count
        }
        puts "correlation: $count $delay ends at $scene"
    }
}
close $out
