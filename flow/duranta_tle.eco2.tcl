# duranta_tle, ECO 2: spare cells of release 1.2 joined to the logic on its
# routed top, with every cell and the fill left in place. This session makes
# the connection edits and writes the edited DEF; the changed nets are routed
# in a scratch session of their own (flow/eco2_route.tcl), and
# flow/duranta_tle.eco2_final.tcl reads the result.
source flow/common.tcl
source flow/backend.tcl
source flow/scan.tcl
source flow/$level.tcl
source flow/$level.backend.tcl
source flow/eco1_edit.tcl
source flow/eco2_edit.tcl

# The start with its extracted wires. The port budgets count from the
# register that the mean arrival gives once the SPEF is read, as sign-off
# counts them.
read_top_libraries
read_db $build/start.odb
read_spef -corner slow $build/start.spef
read_spef -corner fast $build/start.spef
read_clocked_constraints
flow_constraints
puts "eco2: port budgets from [at_mean_arrival clk]"
eco_record_start
eco2_write_cells $build/start_cells.tsv
eco2_report_ends start $eco2_ends
report_backend_stage start

# The edits
source $::env(ECO2_PLAN)
eco2_require_cells $build/start_cells.tsv
eco_clear_touched_wires
eco2_write_changes $build/eco2_changes.txt
write_def $build/edited.def
