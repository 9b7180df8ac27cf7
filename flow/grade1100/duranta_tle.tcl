# duranta_tle, 1.1 GHz grade: floorplan settings

# SRAM figures of the grade when enabled (mW), scaled with the clock
set staging_sram_mw 2.75
set landing_sram_mw 6.6

# Grid: M7 straps over the partitions at a third of the core's pitch, and
# extra core straps over the spine strip. The floorplan IR at 1.25 times the
# grade's full load read 1.99% with the release 1.0 grid and 1.76% with
# these (runs/grade1100_grid.rst). A band reaching over the landing SRAMs'
# east side as well left the router 161 violations in their pin channel on
# one run.
set partition_m7_pitch 1.8
set m7_bands {{156.4 186.0}}

