source flow/common.tcl
source flow/checks_top.tcl
set ::clock_tree_built 1
open_corners $::env(IN)
set_propagated_clock [all_clocks]
routing_setup

# signals on M1 to M7; M8 and M9 carry the supply mesh alone
set route_args [list -bottom_routing_layer M1 -top_routing_layer M7 -droute_end_iter $route_iterations]
detailed_route {*}$route_args -output_drc $::env(OUT_DIR)/route_drc.rpt

# timing on extracted wires: setup at SS, hold at FF. The cells barred at the earlier stages stay
# barred here, or the repair puts the weak HB1xp67 on rst_n, whose pin has 160 ps to the synchronizer.
# Where the layout asks, the port budgets take their mean-arrival register from the extracted
# tree, as the sign-off does. Chosen on unextracted wires, it padded header inputs for hold by
# 40 ps more than the sign-off saw, and they then missed setup.
if {[info exists routed_port_reference]} {
  extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

bar_cells
repair_on_routed_wires $setup_margin $hold_margin \
  [list -ext_model_file $kit/rcx_patterns.rules] [list -output_drc $::env(OUT_DIR)/route_repair_drc.rpt]

set check $::env(OUT_DIR)/route_check.rpt
detailed_route -check_only -output_drc $check
set left [reroute_violations $check $reroute_rounds {*}$route_args -output_drc $::env(OUT_DIR)/route_reroute_drc.rpt]
puts "route: $left violations left"
close_stage $::env(OUT_DB)
