source flow/common.tcl
source flow/checks.tcl
set ::clock_tree_built 1
open_corners $::env(IN)
set_propagated_clock [all_clocks]
bar_cells
routing_setup

# the router stops where demand passes the real tracks; overflow against the reserve of the
# adjustment alone ends in GRT-9010 and goes on, so the reports show it
set_global_routing_layer_adjustment M2-M6 $route_adjustment
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt -verbose

# timing on the global routes, then the routes of what moved
estimate_parasitics -global_routing
repair_design_rules
repair_timing -setup -setup_margin $setup_margin
hold_out_address_nets 1
repair_timing -hold -hold_margin $hold_margin
hold_out_address_nets 0

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion_final.rpt
check_placement -verbose
connect_supplies

estimate_parasitics -global_routing
source flow/reports.tcl
close_stage $::env(OUT_DB)
