# duranta_tle: timing view of the signed-off top at one corner, and its abstract
source flow/common.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_OUT)
set work $::env(VIEWS_WORK)
file mkdir $views $work

# One corner a session, with the partitions by their own view of that corner
foreach lib [concat $::env(VIEW_CELL_LIBS) $::env(MACRO_LIBS) $::env(VIEW_BLOCK_LIB)] { read_liberty $lib }
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The port drivers would add the slow library's buffer to every arc of the
# view, so its constraints leave set_driving_cell out. Scan stays free, as in
# the partition's views, so that the parent times the shift paths too.
set source [open $::env(CONSTRAINTS_DIR)/$level.func.sdc]
set sdc [open $work/$level.$corner.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" $line]} { puts $sdc $line }
}
close $source
close $sdc
set ::clock_tree_built 1
set ::scan_free 1
# The views keep the setup arcs of the partitions' chain inputs, which the
# functional mode of a grade leaves untimed
set ::chain_setup_timed 1
read_sdc $work/$level.$corner.sdc

write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
puts "views: $level $corner timing model written"

if {$corner ne "SS"} { exit }

# Abstract of the L. The abstract obstructs every used layer over the whole
# bounding box, so each obstruction is cut back to the die outline, which
# leaves the south-west notch free for the parent's router.
write_abstract_lef -bloat_occupied_layers $work/$level.box.lef

# The die polygon cut into slabs between its corners
proc outline_rectangles {points} {
    set ys [lsort -real -unique [lmap {x y} $points { set y }]]
    set edges {}
    set count [expr {[llength $points] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lrange $points [expr {2 * $index}] [expr {2 * $index + 1}]] x0 y0
        set next [expr {($index + 1) % $count}]
        lassign [lrange $points [expr {2 * $next}] [expr {2 * $next + 1}]] x1 y1
        if {$x0 == $x1 && $y0 != $y1} { lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]] }
    }
    set rectangles {}
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
        set middle [expr {($bottom + $top) / 2.0}]
        set crossings [lsort -real [lmap edge $edges {
            lassign $edge x low high
            if {$low < $middle && $middle < $high} { set x } else { continue }
        }]]
        foreach {left right} $crossings { lappend rectangles [list $left $bottom $right $top] }
    }
    return $rectangles
}

# Slabs of the same width stacked on each other become one rectangle
proc merge_rectangles {rectangles} {
    set merged {}
    foreach rectangle [lsort -real -index 1 $rectangles] {
        lassign $rectangle left bottom right top
        set joined 0
        for {set index 0} {$index < [llength $merged]} {incr index} {
            lassign [lindex $merged $index] other_left other_bottom other_right other_top
            if {$other_left == $left && $other_right == $right && $other_top == $bottom} {
                lset merged $index [list $left $other_bottom $right $top]
                set joined 1
                break
            }
        }
        if {!$joined} { lappend merged $rectangle }
    }
    return $merged
}

set points {}
foreach point [[[ord::get_db_block] getDieAreaPolygon] getPoints] {
    lassign $point x y
    lappend points [microns $x] [microns $y]
}
set outline [merge_rectangles [outline_rectangles $points]]
puts "views: die outline [llength $outline] rectangles: $outline"

# The abstract also obstructs layers above the block's top metal (Pad),
# where the parent's bumps land, so those are left out
set tech [[ord::get_db] getTech]
set top_number 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} { set top_number [expr {max($top_number, [[$shape getTechLayer] getNumber])}] }
        }
    }
}
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] { set top_number [expr {max($top_number, [[$shape getTechLayer] getNumber])}] }
    }
}

# Every obstruction is clipped to each rectangle of the outline
set input [open $work/$level.box.lef]
set output [open $views/$level.lef w]
set inside 0
set skip 0
set clipped 0
set dropped {}
foreach line [split [string trimright [read $input] "\n"] "\n"] {
    set words [string trim $line]
    if {$words eq "OBS"} { set inside 1 }
    if {$inside && $words eq "END"} { set inside 0; set skip 0 }
    if {$inside && [regexp {^LAYER (\S+) ;$} $words -> layer]} {
        set skip [expr {[[$tech findLayer $layer] getNumber] > $top_number}]
        if {$skip} { lappend dropped $layer }
    }
    if {$skip} continue
    if {!$inside || ![string match "RECT *" $words]} {
        if {$inside && [string match "POLYGON *" $words]} { error "views: polygon in the abstract's obstructions: $words" }
        puts $output $line
        continue
    }
    lassign [lrange $words 1 4] left bottom right top
    set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
    foreach piece $outline {
        lassign $piece piece_left piece_bottom piece_right piece_top
        set new_left [expr {max($left, $piece_left)}]
        set new_bottom [expr {max($bottom, $piece_bottom)}]
        set new_right [expr {min($right, $piece_right)}]
        set new_top [expr {min($top, $piece_top)}]
        if {$new_left < $new_right && $new_bottom < $new_top} {
            puts $output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $new_left $new_bottom $new_right $new_top]
        }
    }
    incr clipped
}
close $input
close $output
puts "views: $level abstract written, $clipped obstructions clipped to the outline, none on $dropped"
