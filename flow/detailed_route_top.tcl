source flow/common.tcl
source flow/checks_top.tcl
set ::clock_tree_built 1
open_corners $::env(IN)
set_propagated_clock [all_clocks]
routing_setup
top_repair_settings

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

# Where the layout names them, cells are mirrored in their rows and their nets routed again. The
# router's access to such a pin left an M1 stub between two V1 cuts over the cell's contact, which
# the kit's rule on contact and M1 widths (V0.M1.AUX.3) flags and the router's own check does not.
if {[info exists route_mirror_cells]} {
  set block [ord::get_db_block]
  # mirrored about the cell's vertical axis, in the database's names: N and FN, S and FS
  set mirrored {R0 MY MY R0 R180 MX MX R180}
  foreach name $route_mirror_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "route: no cell $name to mirror"
    }
    set box [$inst getBBox]
    set before [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $inst setOrient [dict get $mirrored [$inst getOrient]]
    $inst setLocation [lindex $before 0] [lindex $before 1]
    set box [$inst getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $before} {
      error "route: $name moved when mirrored"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "route: $name mirrored to [$inst getOrient], its nets routed again"
  }
  detailed_route {*}$route_args -output_drc $::env(OUT_DIR)/route_mirror_drc.rpt
  detailed_route -check_only -output_drc $check
  set left [violation_count $check]
}
puts "route: $left violations left"
close_stage $::env(OUT_DB)
