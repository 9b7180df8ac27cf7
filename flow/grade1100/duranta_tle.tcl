# duranta_tle, 1.1 GHz grade: floorplan settings

# SRAM figures of the grade when enabled (mW), scaled with the clock
set staging_sram_mw 2.75
set landing_sram_mw 6.6

# Grid: M7 straps over the partitions at a third of the core's pitch, and
# extra core straps over the spine strip and the landing SRAMs' east side.
# The floorplan IR at 1.25 times the grade's full load read 1.90% with the
# release 1.0 grid, 1.69% with the partition straps and 1.49% (pads) at the
# landing logic with the band.
set partition_m7_pitch 1.8
set m7_bands {{90.0 186.0}}

# Pins where release 1.0 has them
set release_pins $build/release_pins.tcl
