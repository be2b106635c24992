source flow/common.tcl
source flow/checks.tcl
source flow/checks_top.tcl
set ::clock_tree_built 1
open_corners $::env(IN)
set_propagated_clock [all_clocks]
bar_cells
routing_setup
set_max_fanout $max_fanout [current_design]

# the router must end without overflow, so a congested placement stops here; the reports are
# written only where congestion is left, so those of an earlier run go first
set congestion $::env(OUT_DIR)/congestion.rpt
set congestion_final $::env(OUT_DIR)/congestion_final.rpt
file delete -force $congestion $congestion_final
set_global_routing_layer_adjustment M2-M7 $route_adjustment
global_route -congestion_report_file $congestion -verbose

# timing on the global routes, then the routes of what moved
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_final
check_overflow $congestion_final $route_adjustment
check_placement -verbose
connect_supplies

estimate_parasitics -global_routing
source flow/reports.tcl
source flow/reports_top.tcl
close_stage $::env(OUT_DB)
