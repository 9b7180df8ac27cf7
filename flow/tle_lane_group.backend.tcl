# tle_lane_group: clock tree, repair and routing settings

# Port buffers
set port_buffer_cell BUFx4_ASAP7_75t_R

# Clock tree: BUFx12-class cells, wires priced on M5, skew bounded for the
# port budgets. The SRAM set gates are sized up, since each drives four
# buffers across the die.
set clock_root_cell BUFx24_ASAP7_75t_R
set clock_cells {BUFx12f_ASAP7_75t_R}
set clock_leaf_cell BUFx12f_ASAP7_75t_R
set clock_gate_cell ICGx8DC_ASAP7_75t_R
set clock_max_skew 30
set clock_cluster_size 24
set clock_cluster_diameter 30

# Repair margins in ps: setup for the routed wires, hold for the flat timing
# at the top. Hold repair may use the kit's delay cells, which the platform's
# pattern for small cells bars elsewhere.
set setup_margin 20
set hold_margin 10
set hold_cells */HB*xp67_ASAP7_75t_R

# Routing: signals on M2 to M6, the clock trunks from M4 up. Capacity cuts
# by layer go here as {layers share} pairs; the first global route ends with
# no overflow at 17% of the tracks, so none is cut.
set clock_layers M4-M6
set routing_adjustments {}

# Fill: plain filler cells of every threshold flavour, since a gap takes
# the implant of its neighbours
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ECO margins in ps, on extracted wires
set eco_setup_margin 10
set eco_hold_margin 5

# The speed grade's own settings, if any
grade_settings tle_lane_group.backend
