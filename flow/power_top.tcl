# Top grid: M1 and M2 rails, M5 and M6 straps as in the partitions, M7 straps
# over everything, and an M8 and M9 mesh under the bumps. The partitions join
# at their M6 supply pins, the landing SRAMs at their M4 supply stripes. The
# M7 pitch and the mesh were sized by the floorplan IR run.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
set core [[ord::get_db_block] getCoreArea]
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
set core_m7_offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset $core_m7_offset

# Extra M7 straps halfway between the core's over a band of columns, such as
# the spine strip, each band {left right} in um from the die's left edge
foreach band $::m7_bands {
    lassign $band left right
    set first [expr {ceil(($left - [microns [$core xMin]] - $core_m7_offset - 2.7) / 5.4)}]
    set offset [expr {$core_m7_offset + 2.7 + 5.4 * $first}]
    set count [expr {int(floor(($right - [microns [$core xMin]] - $offset) / 5.4)) + 1}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset $offset \
        -number_of_straps $count
}

# Mesh pairs centred on the bump columns (M9) and rows (M8)
set pair_centre [expr {($::mesh_width + $::mesh_spacing) / 2}]
lassign $::bump_origin bump_x bump_y
set mesh_x [expr {fmod($bump_x - $pair_centre - [microns [$core xMin]], $::mesh_pitch)}]
set mesh_y [expr {fmod($bump_y - $pair_centre - [microns [$core yMin]], $::mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $::mesh_width -spacing $::mesh_spacing -pitch $::mesh_pitch -offset $mesh_y
add_pdn_stripe -grid core -layer M9 -width $::mesh_width -spacing $::mesh_spacing -pitch $::mesh_pitch -offset $mesh_x
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's via spacing above M6 needs wider cut pitches than pdngen's default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Over the partitions M7 carries no signals, and straps at a fraction of the
# core's pitch shorten the run of M6 pin between a partition's load and the
# top's grid. Every few lie on a core strap, so that none ends 0.1 um beside
# one.
set partition_x [microns [[[lindex [masters_named $::partition_master] 0] getBBox] xMin]]
set partition_m7_offset [expr {fmod([microns [$core xMin]] + $core_m7_offset - $partition_x \
    + 1000 * $partition_m7_pitch, $partition_m7_pitch)}]
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::partition_master
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.256 -pitch $partition_m7_pitch \
    -offset $partition_m7_offset
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}

# The landing grid's halo stays inside the rows' cut around the SRAMs. With
# the same 2 um the rails along their top and bottom edges lost every via up.
define_pdn_grid -name landing -voltage_domains CORE -macro -cells $::macro_master \
    -halo [lrepeat 4 [expr {$::macro_halo - 0.5}]]
add_pdn_stripe -grid landing -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid landing -layers {M4 M5}
add_pdn_connect -grid landing -layers {M5 M6}

pdngen

# Where a core M7 strap begins over a channel's M6 strap, the generator cuts
# the crossing into pieces and puts one-row V6 arrays on the slivers, 40 nm
# from the crossing's full array, which breaks the kit's V6 spacing. Those
# sliver arrays go; the full array stays.
set removed 0
set reach [expr {round(0.1 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
        set columns {}
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} continue
            dict lappend columns [$box xCenter] $box
        }
        dict for {x boxes} $columns {
            set boxes [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} $boxes]
            set previous ""
            foreach box $boxes {
                if {$previous ne "" && [$box yMin] < [$previous yMax] + $reach} {
                    set small [expr {[$box dy] < [$previous dy] ? $box : $previous}]
                    set previous [expr {$small eq $box ? $previous : $box}]
                    odb::dbSBox_destroy $small
                    incr removed
                    continue
                }
                set previous $box
            }
        }
    }
}
puts "grid: $removed V6 arrays on M6 slivers removed"

