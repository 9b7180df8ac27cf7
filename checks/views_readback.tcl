# A level's netlist, SPEF and Liberty at all three corners, timed with the
# view's constraints of one mode or with the mode's own
set top $::env(VIEWS_DESIGN)
set out $::env(VIEWS_OUT)

foreach lef $::env(VIEWS_LEFS) { read_lef $lef }

set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(VIEWS_LIBS_$corner) {
        puts "views check: reading $lib"
        read_liberty -corner $corner $lib
        puts "views check: read $lib"
    }
}
puts "views check: reading $::env(VIEWS_NETLIST)"
read_verilog $::env(VIEWS_NETLIST)
link_design $top
puts "views check: read $::env(VIEWS_NETLIST)"
puts "views check: reading $::env(VIEWS_SPEF)"
read_spef $::env(VIEWS_SPEF)
puts "views check: read $::env(VIEWS_SPEF)"

# The timer's own warnings on the netlist come out before the constraints
report_worst_slack -max > $out.unclocked.rpt

if {$::env(VIEWS_ROLE) eq "source"} { set ::clock_tree_built 1 }
puts "views check: reading $::env(VIEWS_SDC)"
read_sdc $::env(VIEWS_SDC)
report_worst_slack -max > $out.clocked.rpt
puts "views check: read $::env(VIEWS_SDC)"

set channel [open $out.slacks w]
foreach corner $corners {
    foreach {check side} {setup max hold min} {
        report_checks -path_delay $side -scene $corner -group_path_count 5 > $out.$corner.$check.rpt
        puts $channel [format "%s %s %.3f %.3f" $corner $check [worst_slack -$side -scene $corner] \
            [total_negative_slack -$side -scene $corner]]
    }
}
close $channel
puts "views check: $top timed with $::env(VIEWS_SDC)"
