# Commands of the place-and-route tool's own, beyond OpenROAD's, behind procedures that the
# layout scripts in flow/ call. Sourced by flow/common.tcl.

# repair setup and hold on extracted wires of a routed design, and route the repairs
proc repair_on_routed_wires {setup_margin hold_margin extract_args route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args -route_args $route_args
}

# an edit session on a routed design: opened before the edits, on extracted wires
proc edit_session_open {} {
  follow_edits
}

# place the edited cells and route their nets globally; returns overflow and timing as a dict
proc edit_session_place {} {
  return [follow_edits]
}

# route the edited nets in detail and extract; returns overflow, violations and timing
proc edit_session_route {route_args extract_args} {
  return [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
}

# how much area repair may spend for a unit of period
proc repair_area_price {area_per_period} {
  set_opt_config -area_per_period $area_per_period
}

# keep some nets to a range of layers, in placement estimates and in routing
proc route_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# whether repairs buffer nets against crosstalk where no timing aim asks for it (resets, block
# inputs, wires over hardened blocks): 1 as by default, 0 not
proc repair_noise_cures {on} {
  set_signoff_parts -noise_cures $on
}
