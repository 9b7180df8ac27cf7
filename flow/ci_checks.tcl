# Stop conditions of the CI flow on a placed level
source flow/common.tcl

read_libraries
read_db $::env(CHECK_DB)
set failures 0

proc fail_check {what detail} {
    puts "FAIL $what: $detail"
    incr ::failures
}

# Constraints that match nothing
with_output_to_variable sdc_log { read_constraints }
foreach line [split $sdc_log "\n"] {
    if {[regexp {STA-0(363|366|367|368|369|471|472|473)|not found|does nothing} $line]} {
        fail_check constraints [string trim $line]
    }
}

# Unconstrained endpoints, missing clocks, loops
with_output_to_variable setup_log {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set groups {}
foreach line [split $setup_log "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[string match Warning:* $line] || [llength $groups] == 0} {
        lappend groups [list $line]
    } else {
        lset groups end [concat [lindex $groups end] [list $line]]
    }
}

# Spare flops keep their clock pins tied off until an ECO puts them to use,
# so their pins are left out, and so is a warning that lists no other pin
set spare_pins 0
foreach group $groups {
    set pins [lrange $group 1 end]
    set kept [lsearch -all -inline -not -glob $pins spare_*]
    incr spare_pins [expr {[llength $pins] - [llength $kept]}]
    if {[llength $pins] > 0 && [llength $kept] == 0} continue
    foreach line [concat [lrange $group 0 0] $kept] { fail_check timing_setup $line }
}
if {$spare_pins > 0} {
    puts "ci checks: $spare_pins pins of spare cells (spare_*) left out of the timing setup check, since spare flops stay unclocked until an ECO puts them to use"
}

# Macros: placed, inside the die, on the grid, apart, in R0 or MY
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BLOCK* [$master getType]]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {![$inst isPlaced]} {
        fail_check macro "$name is not placed"
    }
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
        fail_check macro "$name lies outside the die"
    }
    if {$grid > 0 && ($x0 % $grid != 0 || $y0 % $grid != 0)} {
        fail_check macro "$name is off the manufacturing grid"
    }
    if {[lsearch -exact {R0 MY} [$inst getOrient]] < 0} {
        fail_check macro "$name has orientation [$inst getOrient]"
    }
    foreach other $boxes {
        lassign $other other_name ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            fail_check macro "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
}
puts "macros checked: [llength $boxes]"

# Standard cells legal
with_output_to_variable placement_log { catch {check_placement} placement_error }
if {[info exists placement_error] && $placement_error ne ""} {
    fail_check placement $placement_error
}

# Every supply pin on a supply net, each net in one piece
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set type [$mterm getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
        }
    }
}
if {$loose > 0} {
    fail_check supply "$loose supply pins are not on a supply net of their kind"
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        fail_check supply "$net_name: $message"
    }
}

puts "ci checks: $failures failures"
if {$failures > 0} {
    exit 1
}
