# tle_lane_group: floorplan, pin and scan settings

# Floorplan
set utilization 0.46
set min_core_width 118.0
set core_margin_x 0.432
set core_margin_y 2.16
set macro_master fakeram7_128x64
set macro_halo 2.0
set pin_channel 16.0

# Grid, routing and placement
set power_grid flow/power.tcl
set m5_bands {}
set supply_top_layer M6
set signal_layers M2-M6
set pin_layer M4
set pin_layers {M4}
set place_density 0.62

# Pins: the array edge leaves east, everything else enters from the west
set east_ports {edge_valid* edge_data*}

# Scan: {clock count first_chain}
set scan_chains {{clk 12 0} {ring_clk 1 12}}
set scan_max_length 1000

# Targets of the floorplan check
set min_placed_utilization 0.40
set max_placed_utilization 0.58
set max_slvt_share 0.32

# Core from the synthesized area at the planned utilization: as wide as the
# staging banks and their pin channels need, or square if that is wider.
# Sizes and margins are on a 2.16 um step (eight rows, 45 M4 tracks) in y and
# a 0.432 um step (eight sites, nine M5 tracks) in x, so that macros flush
# with a core edge sit on track.
proc initialize_block {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core_area [expr {$area / $::utilization}]
    set width [expr {ceil(max(sqrt($core_area), $::min_core_width) / 0.432) * 0.432}]
    set height [expr {ceil($core_area / $width / 2.16) * 2.16}]
    set die [list 0 0 [expr {$width + 2 * $::core_margin_x}] [expr {$height + 2 * $::core_margin_y}]]
    set core [list $::core_margin_x $::core_margin_y \
                  [expr {$width + $::core_margin_x}] [expr {$height + $::core_margin_y}]]
    puts [format "floorplan: cells and macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
        $area $width $height [lindex $die 2] [lindex $die 3]]
    initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
}

proc core_area {} {
    set core [[ord::get_db_block] getCoreArea]
    expr {[microns [$core dx]] * [microns [$core dy]]}
}

# Staging banks by query: set 0 along the north edge, set 1 along the south
# edge, bank b of both sets in column b. Columns 0 and 1, and 2 and 3, face
# each other (MY then R0) across a pin channel.
proc staging_banks {} {
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::macro_master} continue
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp {s(?:et)?\[?(\d)\]?\D*?b(?:ank)?\[?(\d)} $name -> set bank]} {
            error "staging bank name not understood: $name"
        }
        dict set banks $set $bank $inst
    }
    return $banks
}

proc place_block_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set master [[ord::get_db] findMaster $::macro_master]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set left [microns [$core xMin]]
    set right [microns [$core xMax]]
    set bottom [microns [$core yMin]]
    set top [microns [$core yMax]]

    # Pairs flush with the west and east core edges, the gap in the middle
    set columns [list $left [expr {$left + $width + $::pin_channel}] \
                     [expr {$right - 2 * $width - $::pin_channel}] [expr {$right - $width}]]
    set orients {MY R0 MY R0}
    set rows [list [expr {$top - $height}] $bottom]

    dict for {set banks} [staging_banks] {
        dict for {bank inst} $banks {
            place_macro -macro_name [$inst getName] \
                -location [list [lindex $columns $bank] [lindex $rows $set]] \
                -orientation [lindex $orients $bank]
            $inst setPlacementStatus FIRM
        }
    }
}

# West and east edges beside the macro rows stay free of pins
proc pin_exclusions {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set master [[ord::get_db] findMaster $::macro_master]
    set reach [expr {[microns [$core yMin]] + [microns [$master getHeight]] + $::macro_halo}]
    set height [microns [$die dy]]
    set exclusions {}
    foreach edge {left right} {
        lappend exclusions -exclude $edge:0-$reach
        lappend exclusions -exclude $edge:[expr {$height - $reach}]-$height
    }
    return $exclusions
}

proc pin_side {name} {
    foreach pattern $::east_ports {
        if {[string match $pattern $name]} { return east }
    }
    return west
}

proc place_block_pins {} {
    if {[info exists ::release_pins]} {
        source $::release_pins
        return
    }
    set sides {east {} west {}}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        dict lappend sides [pin_side [$bterm getName]] [$bterm getName]
    }
    set_io_pin_constraint -pin_names [dict get $sides east] -region right:*
    set_io_pin_constraint -pin_names [dict get $sides west] -region left:*
    place_pins -hor_layers $::pin_layer -ver_layers M5 {*}[pin_exclusions]
}

# Eight banks, R0 or MY by column, rows flush with the north and south core
# edges, bank b of both sets in one column
proc check_block_macros {macros} {
    set core [[ord::get_db_block] getCoreArea]
    set orient_ok 1
    set rows_ok 1
    set columns {}
    dict for {set banks} [staging_banks] {
        dict for {bank inst} $banks {
            set box [$inst getBBox]
            if {[$inst getOrient] ne [lindex {MY R0 MY R0} $bank]} { set orient_ok 0 }
            if {$set == 0 && [$box yMax] != [$core yMax]} { set rows_ok 0 }
            if {$set == 1 && [$box yMin] != [$core yMin]} { set rows_ok 0 }
            dict lappend columns $bank [$box xMin]
        }
    }
    set columns_ok [expr {[dict size $columns] == 4}]
    dict for {bank xs} $columns {
        if {[llength $xs] != 2 || [lindex $xs 0] != [lindex $xs 1]} { set columns_ok 0 }
    }
    list [expr {[llength $macros] == 8 && $orient_ok && $rows_ok && $columns_ok}] \
        "[llength $macros] banks, orientation [expr {$orient_ok ? "ok" : "wrong"}], rows [expr {$rows_ok ? "flush" : "off the edge"}], columns [expr {$columns_ok ? "shared" : "apart"}]"
}

# The speed grade's own settings, if any
grade_settings tle_lane_group
