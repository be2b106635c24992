source flow/common.tcl
source flow/checks.tcl
set ::clock_tree_built 1
open_corners $::env(IN)
set_propagated_clock [all_clocks]
bar_cells
routing_setup

# south edge keepout
proc edge_obstructions {layer_name columns} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set keepout [dbu $::edge_keepout]
  set x 0
  foreach column [lsort -integer -index 0 $columns] {
    lassign $column left right
    if {$left > $x} {
      odb::dbObstruction_create $block $layer $x 0 $left $keepout
    }
    set x [expr {max($x, $right)}]
  }
  set width [[$block getDieArea] xMax]
  if {$x < $width} {
    odb::dbObstruction_create $block $layer $x 0 $width $keepout
  }
}

set block [ord::get_db_block]
set keepout [dbu $edge_keepout]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] == 0 && [[$sbox getTechLayer] getName] eq $pin_layer} {
          lappend straps [list [$sbox xMin] [$sbox xMax]]
        }
      }
    }
  }
}
set columns {}
set covered {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $pin_layer || [$box yMin] >= $keepout} {
        continue
      }
      set column [list [expr {[$box xMin] - [dbu $pin_column_margin]}] [expr {[$box xMax] + [dbu $pin_column_margin]}]]
      lappend columns $column
      foreach strap $straps {
        if {[lindex $strap 0] < [lindex $column 1] && [lindex $strap 1] > [lindex $column 0]} {
          lappend covered [list [expr {[$box xMin] - [dbu $strap_pin_window]}] [expr {[$box xMax] + [dbu $strap_pin_window]}]]
          break
        }
      }
    }
  }
}

# A pin with a supply strap above it can't leave on its own layer, so M4 stays open over it too.
edge_obstructions M4 $covered
edge_obstructions M6 {}
edge_obstructions $pin_layer $columns
puts "route: south edge kept clear, [llength $columns] pin columns on $pin_layer, [llength $covered] under straps open on M4"

# the router stops where demand passes the real tracks; overflow against the reserve of the
# adjustment alone ends in a warning and goes on, so the reports show it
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
