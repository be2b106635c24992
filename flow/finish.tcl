source flow/common.tcl
source flow/checks.tcl
set ::clock_tree_built 1
open_corners $::env(IN)
set_propagated_clock [all_clocks]

# fill every gap in the rows; taps stay where they are
filler_placement $fill_cells
connect_supplies
check_placement -verbose
check_supplies

# the database and the DEF before extraction, which drops the router's patches
set out $::env(OUT_DIR)
write_def $out/final.def
write_verilog $out/final.v
close_stage $::env(OUT_DB)

# timing on extracted wires, for the record only
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
source flow/reports.tcl
report_clock_latency -digits 1 > $out/latency.rpt
report_clock_skew -digits 1 > $out/skew.rpt
