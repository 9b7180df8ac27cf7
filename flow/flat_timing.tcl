# Flat timing of the top with every partition copy in place, at one corner
# and mode; exits 1 on a missing parasitic or a violated path
set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir $out

foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design $top

# The top's own wires, then each partition copy's under its instance
read_spef $::env(FLAT_TOP_SPEF)
set copies {}
foreach inst [get_cells -filter "ref_name == $::env(FLAT_PARTITION)"] {
    read_spef -path [get_full_name $inst] $::env(FLAT_PARTITION_SPEF)
    lappend copies [get_full_name $inst]
}
if {[llength $copies] == 0} {
    puts "flat: no instance of $::env(FLAT_PARTITION) in $top"
    exit 1
}

# Sign-off's view of the mode: the tree is built and scan is held by the
# mode's own case analysis
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/$top.$mode.sdc

# Every driver with a load must carry parasitics
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {![string match */* $name] || [string match "Found *" $name]} continue
    set pin [get_pins -quiet [string map {"\\/" "/"} $name]]
    if {$pin eq ""} { set pin [get_pins -quiet $name] }
    if {$pin eq ""} { incr missing; continue }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    incr missing [expr {[llength $loads] > 0}]
}

set failures 0
set line [format "flat: %s %s, %d partition copies, %s nets without parasitics" $mode $::env(FLAT_CORNER) \
    [llength $copies] $missing]
if {$missing > 0} { incr failures }
foreach {kind side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    append line [format " %s %.1f tns %.1f" $kind $worst $total]
    if {$worst < 0} { incr failures }
    report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded > $out/$mode.$kind.rpt
    report_checks -path_delay $side -slack_max 0 -group_path_count 100000 -format end > $out/$mode.$kind.violations
}

# Paths that cross between the levels, the ones that only flat timing sees
foreach {kind side} {setup max hold min} {
    report_checks -path_delay $side -through [get_pins -of_objects [get_cells $copies]] -group_path_count 20 \
        > $out/$mode.$kind.crossing.rpt
}
puts $line
if {$failures} {
    puts "flat: FAIL"
    exit 1
}
puts "flat: ok"
