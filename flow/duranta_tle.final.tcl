# duranta_tle: fill, the final database, netlist and extraction, timing on
# the extracted wires
source flow/common.tcl
source flow/backend.tcl
source flow/$level.tcl
source flow/$level.backend.tcl

read_top_libraries
read_db $build/eco.odb

# Fill every gap in the rows; the taps stay where they are
filler_placement $fill_cells
global_connect
check_placement

# Saved ahead of extraction, which drops the router's patches
save_stage final
write_verilog $build/final.v

if {[info exists final_extraction_from_def]} {
    # The layout tool's own extraction read the long clock trunks to the
    # partitions up to 5 ps a stage faster than sign-off's, so the last
    # extraction runs on the saved DEF in OpenROAD, as sign-off's does
    set ::env(EXTRACT_DEF) $build/final.def
    set ::env(EXTRACT_SPEF) $build/final.spef
    exec openroad -no_splash -no_init -threads 4 -exit flow/extract_def.tcl >& $build/final_extract.log
    puts [exec grep "^extraction:" $build/final_extract.log]
} else {
    extract_layout
    write_spef $build/final.spef
}
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
read_clocked_constraints
report_clock_skew -scene slow
report_clock_skew -scene fast
report_backend_paths final
report_backend_stage final

# The functional mode as sign-off reads it, with scan held off
set_case_analysis 0 [get_ports scan_en]
report_backend_paths final_func
report_backend_stage final_func
