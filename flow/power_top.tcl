# Top grid: M1 and M2 rails, M5 and M6 straps as in the partitions, M7 straps
# over everything, and an M8 and M9 mesh under the bumps. The partitions join
# at their M6 supply pins, the landing SRAMs at their M4 supply stripes. The
# M7 pitch and the mesh were sized by the floorplan IR run.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0

# Mesh pairs centred on the bump columns (M9) and rows (M8)
set core [[ord::get_db_block] getCoreArea]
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

# Over the partitions M7 carries no signals, and straps at half the core's
# pitch halve the run of M6 pin between a partition's load and the top's grid
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::partition_master
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.256 -pitch 2.7 -offset 1.0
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
