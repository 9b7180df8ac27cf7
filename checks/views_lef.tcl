# A level's abstract as the router reads it: size, pins, obstructions and
# the notch, then placed in a test design and routed to
set name $::env(VIEWS_MACRO)
set work $::env(VIEWS_WORK)
set outline $::env(VIEWS_OUTLINE)
set supply_layer $::env(VIEWS_SUPPLY_LAYER)
set top_layer $::env(VIEWS_TOP_LAYER)
set pin_layers $::env(VIEWS_PIN_LAYERS)
file mkdir $work

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
puts "views check: reading $::env(VIEWS_LEF)"
read_lef $::env(VIEWS_LEF)
puts "views check: read $::env(VIEWS_LEF)"

set failures 0
proc fail {text} {
    incr ::failures
    puts "views check: FAIL $::name $text"
}

set tech [[ord::get_db] getTech]
set units [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::units} }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

proc inside {inner outer} {
    lassign $inner ix0 iy0 ix1 iy1
    lassign $outer ox0 oy0 ox1 oy1
    expr {$ix0 >= $ox0 - 1e-6 && $iy0 >= $oy0 - 1e-6 && $ix1 <= $ox1 + 1e-6 && $iy1 <= $oy1 + 1e-6}
}

# The outline's rectangles do not overlap, so their shares of a shape add up
proc inside_outline {shape} {
    lassign $shape x0 y0 x1 y1
    set share 0.0
    foreach piece $::outline {
        lassign $piece px0 py0 px1 py1
        set share [expr {$share + max(0.0, min($x1, $px1) - max($x0, $px0)) * max(0.0, min($y1, $py1) - max($y0, $py0))}]
    }
    expr {abs($share - ($x1 - $x0) * ($y1 - $y0)) < 1e-6}
}

# Area of a union of rectangles, on the grid of their edges
proc union_area {rectangles} {
    set xs [lsort -real -unique [concat {*}[lmap r $rectangles { list [lindex $r 0] [lindex $r 2] }]]]
    set ys [lsort -real -unique [concat {*}[lmap r $rectangles { list [lindex $r 1] [lindex $r 3] }]]]
    set area 0.0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
            set cell [list $x0 $y0 $x1 $y1]
            foreach r $rectangles {
                if {[inside $cell $r]} { set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]; break }
            }
        }
    }
    return $area
}

set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} { fail "no macro $name in the abstract"; exit 1 }

# Size and class
set xs [concat {*}[lmap r $outline { list [lindex $r 0] [lindex $r 2] }]]
set ys [concat {*}[lmap r $outline { list [lindex $r 1] [lindex $r 3] }]]
set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
set width [um [$master getWidth]]
set height [um [$master getHeight]]
if {abs($width - [lindex $box 2]) > 1e-6 || abs($height - [lindex $box 3]) > 1e-6} {
    fail "size $width x $height, the DEF's die is [lindex $box 2] x [lindex $box 3]"
}
if {[$master getType] ne "BLOCK"} { fail "class [$master getType], not BLOCK" }
set outline_area [union_area $outline]
set notch_area [expr {$width * $height - $outline_area}]
puts [format "views check: %s size %.3f x %.3f, outline %d rectangles, %.1f um2 of the box outside it" \
    $name $width $height [llength $outline] $notch_area]

# Pins
set expected {}
set channel [open $::env(VIEWS_PORTS_FILE)]
foreach port [split [string trim [read $channel]] "\n"] { dict set expected $port 1 }
close $channel
set signal_pins 0
set supply_pins {}
foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    set kind [$mterm getSigType]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] { lappend shapes [list [[$shape getTechLayer] getName] [box_um $shape]] }
    }
    if {![llength $shapes]} { fail "pin $pin has no shape" }
    foreach shape $shapes {
        lassign $shape layer rectangle
        if {![inside_outline $rectangle]} { fail "pin $pin on $layer at $rectangle lies outside the outline" }
    }
    set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    if {$kind in {POWER GROUND}} {
        lappend supply_pins $pin
        if {$layers ne [list $supply_layer]} { fail "supply pin $pin on $layers, not $supply_layer" }
        continue
    }
    incr signal_pins
    if {![dict exists $expected $pin]} { fail "pin $pin is no port of the netlist" }
    dict unset expected $pin
    foreach layer $layers { if {$layer ni $pin_layers} { fail "pin $pin on $layer, not on $pin_layers" } }
}
if {[dict size $expected]} { fail "[dict size $expected] ports without a pin, the first [lindex [dict keys $expected] 0]" }
if {[lsort $supply_pins] ne {VDD VSS}} { fail "supply pins $supply_pins, not VDD and VSS" }
puts "views check: $name $signal_pins signal pins on [lsort -unique $pin_layers], supply pins [lsort $supply_pins] on $supply_layer"

# Obstructions: every routing layer up to the top one covers the outline,
# none lies above it and none reaches outside the outline
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set obstructions {}
foreach shape [$master getObstructions] {
    set layer [$shape getTechLayer]
    set rectangle [box_um $shape]
    dict lappend obstructions [$layer getName] $rectangle
    if {![inside_outline $rectangle]} { fail "obstruction on [$layer getName] at $rectangle reaches outside the outline" }
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        fail "obstruction on [$layer getName], above $top_layer"
    }
}
set covered {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    set rectangles [expr {[dict exists $obstructions [$layer getName]] ? [dict get $obstructions [$layer getName]] : {}}]
    if {abs([union_area $rectangles] - $outline_area) > 1e-3} {
        fail [format "obstructions on %s cover %.1f of %.1f um2" [$layer getName] [union_area $rectangles] $outline_area]
    }
    lappend covered [$layer getName]
}
puts "views check: $name obstructions on [lsort [dict keys $obstructions]], the outline covered on $covered"

# The test design: the block placed on the 0.432 um and 2.16 um steps that
# keep its pins on the tracks, a margin round it, and nets to its pins
set margin_x 19.872
set margin_y 19.44
set die_x [expr {$width + 2 * $margin_x}]
set die_y [expr {$height + 2 * $margin_y}]
proc dbu {value} { expr {round($value * $::units)} }
proc shifted {rectangle} {
    lassign $rectangle x0 y0 x1 y1
    list [expr {$x0 + $::margin_x}] [expr {$y0 + $::margin_y}] [expr {$x1 + $::margin_x}] [expr {$y1 + $::margin_y}]
}

# Test pins on M4 (y on its tracks) or M5 (x on its tracks), in the
# block's coordinates
proc on_track {value offset} { expr {$offset + 0.048 * round(($value - $offset) / 0.048)} }
set test_pins {}
set test_nets {}
set free_pins {}
foreach {net terminals} $::env(VIEWS_TEST_NETS) {
    foreach terminal $terminals {
        lassign $terminal layer x y
        if {$layer eq "pin"} {
            dict lappend test_nets $net "( u_block $x )"
            continue
        }
        set x [expr {$x + $margin_x}]
        set y [expr {$y + $margin_y}]
        if {$layer eq "M4"} { set y [on_track $y 0.012]; set shape "( -42 -12 ) ( 42 12 )" }
        if {$layer eq "M5"} { set x [on_track $x 0.012]; set shape "( -12 -42 ) ( 12 42 )" }
        set pin ${net}_[llength $test_pins]
        lappend test_pins "- $pin + NET $net + DIRECTION INPUT + USE SIGNAL + LAYER $layer $shape + FIXED ( [dbu $x] [dbu $y] ) N ;"
        dict lappend test_nets $net "( PIN $pin )"
        dict lappend free_pins $net [list $x $y]
    }
}

set def [open $work/$name.test.def w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN views_test ;"
puts $def "UNITS DISTANCE MICRONS $units ;\nDIEAREA ( 0 0 ) ( [dbu $die_x] [dbu $die_y] ) ;"
puts $def "COMPONENTS 1 ;\n- u_block $name + FIXED ( [dbu $margin_x] [dbu $margin_y] ) N ;\nEND COMPONENTS"
puts $def "PINS [llength $test_pins] ;\n[join $test_pins \n]\nEND PINS"
puts $def "NETS [dict size $test_nets] ;"
dict for {net terms} $test_nets { puts $def "- $net [join $terms { }] + USE SIGNAL ;" }
puts $def "END NETS\nEND DESIGN"
close $def

read_def $work/$name.test.def
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $work/$name.test.drc
write_def $work/$name.test.routed.def
if {[file size $work/$name.test.drc] > 0} { fail "the router left violations in $work/$name.test.drc" }

# Wires on the block's own layers may enter its outline only at its pins:
# each side of the outline that is not shared with another of its
# rectangles is pulled in by 0.5 um
proc shrunk_outline {} {
    set result {}
    foreach piece $::outline {
        lassign $piece x0 y0 x1 y1
        set sides [list $x0 $y0 $x1 $y1]
        foreach index {0 1 2 3} sign {1 1 -1 -1} {
            set shared 0
            foreach other $::outline {
                if {$other eq $piece} continue
                lassign $other ox0 oy0 ox1 oy1
                if {$index % 2 == 0 && abs([lindex $sides $index] - ($index == 0 ? $ox1 : $ox0)) < 1e-6
                    && min($y1, $oy1) > max($y0, $oy0)} { set shared 1 }
                if {$index % 2 == 1 && abs([lindex $sides $index] - ($index == 1 ? $oy1 : $oy0)) < 1e-6
                    && min($x1, $ox1) > max($x0, $ox0)} { set shared 1 }
            }
            if {!$shared} { lset sides $index [expr {[lindex $sides $index] + $sign * 0.5}] }
        }
        lappend result [shifted $sides]
    }
    return $result
}
set forbidden [shrunk_outline]

set channel [open $work/$name.test.routed.def]
set text [read $channel]
close $channel
set nets_text [string range $text [string first "\nNETS " $text] [string first "END NETS" $text]]
foreach item [split $nets_text ";"] {
    if {![regexp {^\s*-\s+(\S+)} $item -> net]} continue
    set length 0.0
    set layers {}
    foreach part [lrange [split [string map {"+ ROUTED " "\x01" "NEW " "\x01"} $item] "\x01"] 1 end] {
        set layer [lindex $part 0]
        set level [[$tech findLayer $layer] getRoutingLevel]
        lappend layers $layer
        set previous {}
        foreach {all x y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)} [string range $part [string length $layer] end]] {
            if {$previous ne ""} {
                lassign $previous px py
                if {$x eq "*"} { set x $px }
                if {$y eq "*"} { set y $py }
                set line [list [um [expr {min($px, $x)}]] [um [expr {min($py, $y)}]] \
                    [um [expr {max($px, $x)}]] [um [expr {max($py, $y)}]]]
                lassign $line lx0 ly0 lx1 ly1
                set length [expr {$length + $lx1 - $lx0 + $ly1 - $ly0}]
                foreach area $forbidden {
                    lassign $area ax0 ay0 ax1 ay1
                    if {$level <= $top_level && min($lx1, $ax1) >= max($lx0, $ax0) && min($ly1, $ay1) >= max($ly0, $ay0)} {
                        fail "test net $net crosses the block on $layer at $line"
                    }
                }
            }
            set previous [list $x $y]
        }
    }
    if {$length == 0} { fail "test net $net was not routed" }
    if {[dict exists $free_pins $net] && [llength [dict get $free_pins $net]] == 2} {
        lassign [lindex [dict get $free_pins $net] 0] x0 y0
        lassign [lindex [dict get $free_pins $net] 1] x1 y1
        set direct [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$length > 1.5 * $direct} { fail "test net $net took $length um for $direct um, round the block" }
    }
    puts [format "views check: %s test net %s routed, %.1f um on %s" $name $net $length [lsort -unique $layers]]
}

if {$failures} { puts "views check: $name abstract FAIL, $failures faults"; exit 1 }
puts "views check: $name abstract ok"
