# gatesyn script for one level; make passes the settings in the environment
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries: cells first, since the first file sets ps and fF, macros last
foreach lib $::env(SYNTH_CELL_LIBS) { read_liberty $lib }
foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) { read_lef $lef }

# DFFHQx4 has no scan twin, and scan flops and clock gates are only placed by hand
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
set options [list -top $top -ignore_assertions]
foreach dir $::env(SYNTH_INCLUDES) { lappend options -include $dir }
foreach define $::env(SYNTH_DEFINES) { lappend options -define $define }
foreach box $::env(SYNTH_BLACKBOXES) { lappend options -blackbox $box }
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# Registers keep their names and polarity for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module stays a level of the netlist, which helps timing and the equivalence check
set_keep_hierarchy -all -in_place

# Leakage price steers the share of SLVT cells
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Shift paths stay free of case analysis during synthesis
set scan_free 1
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synchronizer instances, whose flops stay out of the scan chains
set channel [open $out/nonscan.txt w]
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] && [regexp {^tle_(reset_)?sync} [get_property $cell ref_name]]} {
        puts $channel [get_full_name $cell]
    }
}
close $channel

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
