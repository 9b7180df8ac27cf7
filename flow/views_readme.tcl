# README of a level's view folder, from the files in it
set level $::env(LEVEL)
set views $::env(VIEWS_OUT)
set corners $::env(VIEW_CORNERS)
set modes $::env(VIEW_MODES)
set top [expr {$level eq "duranta_tle"}]

proc group_digits {number} {
    regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

# Facts of the abstract
set channel [open $views/$level.lef]
set lef [read $channel]
close $channel
regexp {SIZE (\S+) BY (\S+) ;} $lef -> width height
set pins {}
set supply {}
set pin ""
foreach line [split $lef "\n"] {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        set layers {}
        set use SIGNAL
    } elseif {$pin ne "" && [regexp {^  END } $line]} {
        set layers [lsort -unique $layers]
        if {$use in {POWER GROUND}} { lappend supply $pin $layers } else { dict lappend pins $layers $pin }
        set pin ""
    } elseif {$pin ne ""} {
        regexp {USE (\S+) ;} $line -> use
        if {[regexp {LAYER (\S+) ;} $line -> layer]} { lappend layers $layer }
    }
}
set obstruction [string range $lef [string first "\n  OBS" $lef] end]
set obstruction_layers [lmap {all layer} [regexp -all -inline {LAYER (\S+) ;} $obstruction] { set layer }]
set metals [lsearch -all -inline -regexp $obstruction_layers {^M\d$}]
set outline {}
regexp {LAYER M1 ;\n(.*?)\n    LAYER} $obstruction -> rectangles
foreach {all x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $rectangles] {
    lappend outline [list $x0 $y0 $x1 $y1]
}

# The part of the bounding box outside the outline, on the grid of its edges
proc inside {cell rectangle} {
    lassign $cell x0 y0 x1 y1
    lassign $rectangle rx0 ry0 rx1 ry1
    expr {$x0 >= $rx0 - 1e-6 && $y0 >= $ry0 - 1e-6 && $x1 <= $rx1 + 1e-6 && $y1 <= $ry1 + 1e-6}
}
set xs [lsort -real -unique [concat 0 $width {*}[lmap r $outline { list [lindex $r 0] [lindex $r 2] }]]]
set ys [lsort -real -unique [concat 0 $height {*}[lmap r $outline { list [lindex $r 1] [lindex $r 3] }]]]
set notch {}
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
        set cell [list $x0 $y0 $x1 $y1]
        set covered 0
        foreach rectangle $outline { if {[inside $cell $rectangle]} { set covered 1 } }
        if {!$covered} { lappend notch $cell }
    }
}

set signal_count 0
set pin_layers {}
dict for {layers names} $pins {
    incr signal_count [llength $names]
    lappend pin_layers {*}$layers
}
set pin_layers [lsort -unique $pin_layers]
lassign $supply first_supply supply_layers

# Contents
set descriptions [dict create \
    .lef [format "abstract: %d signal pins on %s, supply pins VDD and VSS on %s, obstructions on %s to %s" \
        $signal_count [join $pin_layers " and "] [join $supply_layers " and "] [lindex $metals 0] [lindex $metals end]] \
    .gds [expr {$top ? "layout as sign-off judged it, with the partitions' and cells' layouts merged in (the kit has none for the SRAMs)" \
        : "layout, with the cells' layouts merged in (the kit has none for the SRAMs)"}] \
    .v [expr {$top ? "netlist, with the partitions as instances of tle_lane_group" : "netlist"}] \
    .spef "parasitics, for every corner"]
foreach corner $corners { dict set descriptions _$corner.lib "timing model at $corner" }
dict set descriptions .func.sdc "constraints of the functional mode"
dict set descriptions .shift.sdc "constraints of scan shift"

set lines {}
lappend lines "# $level views" ""
lappend lines "These are the hand-off views of `$level` as signed off. `make views` writes them, this" \
    "file included, from the final database, netlist and SPEF of the layout, and runs no layout step."
if {!$top} {
    lappend lines "The abstract, the Liberty views, the netlist, the SPEF and the GDS are copies of the" \
        "partition's own views, with which the top was built and signed off."
}
lappend lines ""
lappend lines "| file | contents | bytes |" "|---|---|---|"
dict for {suffix text} $descriptions {
    set file $level$suffix
    if {![file exists $views/$file]} { error "views: $file is missing from $views" }
    lappend lines "| $file | $text | [group_digits [file size $views/$file]] |"
}
lappend lines ""

lappend lines "## Outline" ""
if {[llength $notch]} {
    lappend lines "The block is an L in a bounding box of $width x $height um, which is the abstract's SIZE." \
        "Its outline is the union of the rectangles below. The rest of the box, the notch, holds no pin and" \
        "no obstruction on any layer, so the parent's router can use it on every layer. The abstract gives" \
        "every obstructed layer the outline's rectangles and nothing else." ""
    lappend lines "| part | x0 (um) | y0 (um) | x1 (um) | y1 (um) |" "|---|---|---|---|---|"
    foreach rectangle $outline { lappend lines "| outline | [join $rectangle { | }] |" }
    foreach rectangle $notch { lappend lines "| notch | [join $rectangle { | }] |" }
    lappend lines "" "LEF has no outline other than SIZE, and the kit's technology LEF has no OVERLAP layer," \
        "so a placer that reads the abstract alone sees the whole box. Blocks of the parent go into the" \
        "notch at fixed places." ""
} else {
    lappend lines "The block is a rectangle of $width x $height um, obstructed on every layer from" \
        "[lindex $metals 0] to [lindex $metals end], so the parent can route over it from the next layer up." ""
}

lappend lines "## Corners and parasitics" ""
lappend lines "Each Liberty view was written in a session with its own corner alone loaded, since with several" \
    "corners the fast view takes the slow clock-to-output. The SRAMs are timed by their typical view at" \
    "every corner[expr {$top ? {, and the partitions by their own view of the same corner} : {}}]. The kit has" \
    "a single extraction rule set, so SS, TT and FF parasitics are the same extraction, and the one SPEF" \
    "stands for all three corners." ""

lappend lines "## Timing model" ""
lappend lines "The models come from the functional constraints without `set_driving_cell`, which would add" \
    "the slow library's input buffer to every arc, and with `scan_en` free, so that the parent times" \
    "the shift paths too. `test_mode` is held at 0. Note the following when the model is used:" ""
lappend lines "* Arcs from a clock to an output are nominal delays, and the parent's cell derates apply to" \
    "  them. The setup and hold arcs at the inputs already include the block's own derates." \
    "* The model cannot give back the clock reconvergence pessimism of the clock path that a" \
    "  register inside shares with the parent's reference register, so paths to outputs read somewhat" \
    "  worse than in the block's own timing." \
    "* Bounds set with `-ignore_clock_latency` (the resets and the crossings between `clk` and" \
    "  `ring_clk`) cannot be kept by a model whose arcs hold the internal clock latency. A parent" \
    "  that applies them to the model reads these paths better than the block's own timing does." ""

lappend lines "## Constraints" ""
lappend lines "There is one SDC for each mode ([join $modes {, }]). The timer wrote each after reading the" \
    "mode's own constraints with the clock tree built, so every port budget counts from the clock pin" \
    "of a register near the mean clock arrival at all three corners (`-reference_pin`), as sign-off" \
    "reads them. Every exception and case analysis has the reason from the project's constraints as" \
    "a comment above it. The files source nothing and name no path."

set channel [open $views/README.md w]
puts $channel [join $lines "\n"]
close $channel
puts "views: $level README written"
