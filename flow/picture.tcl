# Picture of a routed level for the run records
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width $::env(PICTURE_WIDTH)
set text_size [expr {$width < 600 ? 6 : 11}]

# Cells, macros and clock nets, with the supply grid, signal wires and fill
# hidden and the density of the cells laid over. These settings need
# openroad -gui; without it the picture keeps the default view.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Instances/Physical/Welltap" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement Taps 0
gui::set_heatmap Placement Filler 0
gui::set_heatmap Placement Alpha 60
gui::set_heatmap Placement ShowLegend [expr {$width >= 600}]

set die [$block getDieArea]
set pixels_per_um [expr {$width * $dbu / ([$die xMax] - [$die xMin])}]

proc label {x y text {anchor center}} {
    gui::add_label $x $y $text $anchor white $::text_size
}

# Every macro is named at its centre by the part of its name that tells it
# from the others of its master, and each such set by its whole name above it
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict lappend macros [[$inst getMaster] getName] $inst }
}
dict for {master insts} $macros {
    set names [lmap inst $insts { split [string map {\\ ""} [$inst getName]] / }]
    set head 0
    while {[llength [lsort -unique [lmap name $names { lindex $name $head }]]] == 1 && \
           $head < [llength [lindex $names 0]] - 1} { incr head }
    set tail 0
    while {[llength [lsort -unique [lmap name $names { lindex $name end-$tail }]]] == 1 && \
           $tail < [llength [lindex $names 0]] - $head - 1} { incr tail }
    set top 0
    set left Inf
    set right -Inf
    foreach inst $insts name $names {
        set box [$inst getBBox]
        set text [join [lrange $name $head end-$tail] /]
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]

        # A name wider than its macro is broken after its last underscore
        # into two lines, since a label holds one
        set room [expr {([$box xMax] - [$box xMin]) / $dbu * $pixels_per_um}]
        set split [string last _ $text]
        if {[string length $text] * $text_size * 0.7 > $room && $split > 0} {
            set line [expr {$text_size * 0.8 / $pixels_per_um}]
            label $x [expr {$y + $line}] [string range $text 0 $split]
            label $x [expr {$y - $line}] [string range $text $split+1 end]
        } else {
            label $x $y $text
        }
        set top [expr {max($top, [$box yMax])}]
        set left [expr {min($left, [$box xMin])}]
        set right [expr {max($right, [$box xMax])}]
    }
    if {$head > 0 || $tail > 0} {
        set name [lindex $names 0]
        set suffix [expr {$tail > 0 ? [lrange $name end-[expr {$tail - 1}] end] : {}}]
        set whole [join [concat [lrange $name 0 [expr {$head - 1}]] * $suffix] /]
        set above [expr {$top / $dbu + 2}]
        if {$above + 3 * $text_size / $pixels_per_um < [$die yMax] / $dbu} {
            label [expr {($left + $right) / 2 / $dbu}] $above $whole "bottom center"
        } else {
            label [expr {($left + $right) / 2 / $dbu}] [expr {[$die yMax] / $dbu - 1}] $whole "top center"
        }
    }
}

# The clock root is the cell that the clock port drives
set port [$block findBTerm clk]
if {$port ne "NULL"} {
    foreach iterm [[$port getNet] getITerms] {
        set box [[$iterm getInst] getBBox]
        label [expr {[$box xMax] / $dbu + 1}] [expr {[$box yMin] / $dbu}] "clock root" "left center"
        break
    }
}

# Notes of the caller, as x y text
foreach {x y text} [expr {[info exists ::env(PICTURE_NOTES)] ? $::env(PICTURE_NOTES) : {}}] { label $x $y $text }

# The viewer takes its size only once it has handled its events
gui::pause 2000
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / $dbu} }] \
    -width $width $::env(PICTURE)
