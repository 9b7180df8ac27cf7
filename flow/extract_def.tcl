# Extraction of a routed DEF, as a stage of its own in OpenROAD

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# Via resistance of the platform's RC settings on every cut layer
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set count 0
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000.0}]
        incr count
    }
}
close $channel
if {$count == 0} { error "extraction: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extraction: $::env(EXTRACT_DEF) to $::env(EXTRACT_SPEF), via resistance on $count cut layers"
