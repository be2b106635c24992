source flow/common.tcl
set ::clock_tree_built 1
open_corners $::env(IN)
set_propagated_clock [all_clocks]
routing_setup

# signals on M1 to M6; M6 also holds the supply straps that are the block's pins
detailed_route -bottom_routing_layer M1 -top_routing_layer M6 -output_drc $::env(OUT_DIR)/route_drc.rpt -droute_end_iter $route_iterations
# timing on extracted wires: setup at SS, hold at FF, address select nets again left to their legs
hold_out_address_nets 1
repair_on_routed_wires $setup_margin $hold_margin \
  [list -ext_model_file $kit/rcx_patterns.rules] [list -output_drc $::env(OUT_DIR)/route_repair_drc.rpt]
hold_out_address_nets 0

detailed_route -check_only -output_drc $::env(OUT_DIR)/route_check.rpt
set handle [open $::env(OUT_DIR)/route_check.rpt]
set left [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "route: $left violations left"

# the keepout only steered the router; the DEF and the abstract carry the wires alone
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  if {[$box yMin] == 0 && [$box yMax] == [dbu $edge_keepout]} {
    odb::dbObstruction_destroy $obstruction
  }
}
close_stage $::env(OUT_DB)
