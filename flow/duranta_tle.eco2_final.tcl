# duranta_tle, ECO 2: the spliced DEF as the final database, its extraction
# as sign-off extracts, and the timing of every endpoint at both corners
source flow/common.tcl
source flow/backend.tcl
source flow/scan.tcl
source flow/$level.tcl
source flow/$level.backend.tcl
source flow/eco1_edit.tcl
source flow/eco2_edit.tcl

set extraction_via_resistance 1
set final_extraction_from_def 1

read_lefs
read_top_libraries
read_def $build/spliced.def
eco2_require_cells $build/start_cells.tsv
check_antennas -report_file $build/eco2_antenna.rpt
save_stage final
write_verilog $build/final.v

# Extraction from the DEF, then the budgets from the new arrivals
eco_extract final
read_clocked_constraints
flow_constraints
puts "eco2: port budgets from [at_mean_arrival clk]"
eco2_report_ends final $eco2_ends
report_clock_skew -scene slow
report_clock_skew -scene fast
report_backend_paths final
report_backend_stage final
set_case_analysis 0 [get_ports scan_en]
report_backend_paths final_func
report_backend_stage final_func
