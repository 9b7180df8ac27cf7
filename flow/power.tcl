# Partition grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6 for
# the top's M7 straps, and M5 straps across the SRAMs' M4 supply pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 5.4 -offset 0.513

# Extra M5 straps halfway between the core's over a band of columns, each
# band {left right} in um from the partition's left edge
set core [[ord::get_db_block] getCoreArea]
foreach band $::m5_bands {
    lassign $band left right
    set first [expr {ceil(($left - [microns [$core xMin]] - 3.0) / 5.4)}]
    set offset [expr {3.0 + 5.4 * $first}]
    set count [expr {int(floor(($right - [microns [$core xMin]] - $offset) / 5.4)) + 1}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset \
        -number_of_straps $count
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name staging -voltage_domains CORE -macro -cells $::macro_master \
    -halo [lrepeat 4 $::macro_halo]
# Every SRAM draws 2.5 mW at full load through its M4 stripes, so the straps
# over the banks stand at half the core's pitch: at 5.4 um the drop reached
# 0.54% at bank 1 of set 1, over the partition's 0.5% share.
add_pdn_stripe -grid staging -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}

pdngen
