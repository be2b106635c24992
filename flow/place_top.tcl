source flow/common.tcl
source flow/checks.tcl
source flow/checks_top.tcl
open_stage $::env(IN)
bar_cells
routing_setup
set_wire_rc -signal -layer $signal_estimate_layer

# spread again by timing, now that the chains are in
global_placement -timing_driven -density $place_density

# each column's engine reset register on the spine between its two engines' rst_n pins
set engine_reset_registers {}
for {set column 0} {$column < $engine_columns} {incr column} {
  set register [format $engine_reset_register $column]
  central_register $register [engine_pins rst_n [list $column [expr {$column + $engine_columns}]]]
  lappend engine_reset_registers $register
}

# rst_n reaches the east synchronizer, and the column resets the ingress enable at the west end,
# within a period, so they take the upper layers
set long_nets [list [get_nets $reset_net]]
foreach register $engine_reset_registers {
  foreach net [lindex [register_tree $register] 1] {
    lappend long_nets [get_nets [$net getName]]
  }
}
route_nets_on_layers $long_net_layers $long_nets

# ports, slews, fanout and setup
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
source flow/reports.tcl
source flow/reports_top.tcl
check_register_tree $top_reset_register $max_fanout
check_fanout_tree scan_en $max_fanout
check_chain_ends $scan_chains
write_def $::env(OUT_DIR)/placed.def
write_verilog $::env(OUT_DIR)/placed.v
close_stage $::env(OUT_DB)
