# Holds a placed level to its floorplan and scan targets; exits 1 on a miss
source flow/common.tcl
source flow/scan.tcl
source flow/$level.tcl

read_libraries
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set die [$block getDieArea]
set failures 0

proc check {name ok detail} {
    puts [format "check %-14s %s  %s" $name [expr {$ok ? "ok  " : "FAIL"}] $detail]
    if {!$ok} { incr ::failures }
}

# Utilization: cells, taps and macros over the core
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set core_area [core_area]
set share [expr {$used / $core_area}]
check utilization [expr {$share >= $min_placed_utilization && $share <= $max_placed_utilization}] \
    [format "%.1f%% of %.0f um2, allowed %.0f%% to %.0f%%" [expr {100 * $share}] $core_area \
        [expr {100 * $min_placed_utilization}] [expr {100 * $max_placed_utilization}]]

# Macros: places and orientations of the block's own plan
lassign [check_block_macros $macros] ok detail
check macros $ok $detail

# Keep-outs: no standard cell inside a macro's halo
set halo [expr {round($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            break
        }
    }
}
check keep-outs [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# Pins: each on the edge that the block's plan gives it, on the pin layers
set misplaced {}
set layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [pin_side $name]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict incr layers [[$box getTechLayer] getName]
            set on [dict create east [expr {[$box xMax] == [$die xMax]}] west [expr {[$box xMin] == [$die xMin]}] \
                        north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}]]
            if {![dict get $on $side]} { lappend misplaced $name }
        }
    }
}
set layers_ok 1
foreach layer [dict keys $layers] { if {$layer ni $pin_layers} { set layers_ok 0 } }
check pins [expr {[llength $misplaced] == 0 && $layers_ok}] \
    "[llength $misplaced] on the wrong edge, layers [lsort [dict keys $layers]] [lrange $misplaced 0 3]"

# Layers: supply shapes up to the block's supply layer, routing up to its
# signal layer
set signal_top [lindex [split $signal_layers -] 1]
set signal_level [[[ord::get_db_tech] findLayer $signal_top] getRoutingLevel]
set supply_level [[[ord::get_db_tech] findLayer $supply_top_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getRoutingLevel] > $supply_level} { incr high }
        }
    }
}
set max_layer [$block getMaxRoutingLayer]
check layers [expr {$high == 0 && ($max_layer <= 0 || $max_layer <= $signal_level)}] \
    "$high supply shapes above $supply_top_layer, signals up to level $max_layer ($signal_top is $signal_level)"

# Scan: trace each chain from scan_in through SI and QN to scan_out
proc driver_of {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        if {[scan_is_flop $inst]} { return [list flop $inst] }
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} { set next [$iterm getNet] }
        }
        set net $next
    }
    return {}
}

set next_flop {}
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        continue
    }
    incr flops
    set source [driver_of [[$inst findITerm SI] getNet]]
    if {[lindex $source 0] eq "flop"} {
        dict set next_flop [[lindex $source 1] getId] $inst
    } elseif {[lindex $source 0] eq "port"} {
        dict set next_flop [lindex $source 1] $inst
    }
}
set chain_ok 1
set lengths {}
set chained 0
foreach {clock count first} [concat {*}$scan_chains] {
    for {set index $first} {$index < $first + $count} {incr index} {
        set key "scan_in\[$index\]"
        set length 0
        set clocks {}
        set last ""
        while {[dict exists $next_flop $key] && $length <= $flops} {
            set inst [dict get $next_flop $key]
            incr length
            dict set clocks [scan_clock_source [$inst findITerm CLK]] 1
            set last $inst
            set key [$inst getId]
        }
        set out [driver_of [[$block findBTerm "scan_out\[$index\]"] getNet]]
        if {$length == 0 || $length > $scan_max_length || [dict keys $clocks] ne $clock ||
            [lindex $out 0] ne "flop" || [lindex $out 1] ne $last} {
            set chain_ok 0
        }
        dict lappend lengths $clock $length
        incr chained $length
    }
}
set balance_ok 1
dict for {clock counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} { set balance_ok 0 }
}
check chains [expr {$chain_ok && $balance_ok && $chained == $flops}] \
    "$chained of $flops scan flops in [llength [concat {*}[dict values $lengths]]] chains, lengths [dict values $lengths]"
if {$spare_flops > 0} {
    puts "check chains: $spare_flops spare scan flops (spare_*) left out, since spare cells are on no chain until an ECO puts them to use"
}

# Threshold voltages: SLVT on at most its share of the standard cells
set cells 0
set fast 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr fast }
}
check threshold [expr {$fast <= $max_slvt_share * $cells}] \
    [format "%d of %d cells SLVT (%.1f%%), allowed %.0f%%" $fast $cells [expr {100.0 * $fast / $cells}] [expr {100 * $max_slvt_share}]]

# scan_en reaches the flops through a buffer tree
set enable [[$block findBTerm scan_en] getNet]
set fanout [llength [$enable getITerms]]
check scan_enable [expr {$fanout <= 32}] "scan_en port drives $fanout pins"

if {$failures} {
    puts "check: $failures failed"
    exit 1
}
puts "check: all passed"
