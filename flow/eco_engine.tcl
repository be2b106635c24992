# ECO of a routed engine, where its layout names edits; every other cell keeps its place and every
# other wire stays, and only the nets that change are routed again:
#  - eco_port_buffers: each input port named takes a buffer of its own beside its pin, which drives
#    the port's former loads, so that the level above sees one buffer's input and a short wire;
#  - eco_move_cells: each cell named moves by the number of sites given along its row, and its nets
#    lose their wires and are routed again.
# The fill follows in the next stage.
source flow/common.tcl
source flow/checks.tcl
source flow/checks_top.tcl
set ::clock_tree_built 1
set out $::env(OUT_DIR)
open_corners $::env(IN)
set_propagated_clock [all_clocks]
routing_setup
bar_cells

set block [ord::get_db_block]
set start_names {}
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
edit_session_open

set free {}
set free_nets {}
set port_buffers {}
if {[info exists eco_port_buffers]} {
  foreach name $eco_port_buffers {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      error "eco: no input port $name with a net"
    }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      }
    }
    if {![llength $loads]} {
      error "eco: port $name drives no cell"
    }
    set pin_box [$bterm getBBox]
    # beside the pin, clear of the edge that the router keeps free
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [expr {[microns [$pin_box yMin]] + $edge_keepout + $row_height}]
    set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $eco_port_buffer_cell -load_pins $loads \
      -location [list $x $y] -buffer_name port_buffer -net_name port_buffer]]]
    lappend port_buffers $buffer
    dict set free [$buffer getName] $buffer
    dict set free_nets [$net getName] 1
    dict set free_nets [[[$buffer findITerm Y] getNet] getName] 1
    puts [format "eco: %s takes %s (%s) at (%.3f, %.3f) um, ahead of %d loads" $name [$buffer getName] \
      $eco_port_buffer_cell $x $y [llength $loads]]
  }
}
set moved {}
if {[info exists eco_move_cells]} {
  foreach item $eco_move_cells {
    lassign $item name sites
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no cell $name"
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $sites * [dbu $site_width]}] $y
    $inst setPlacementStatus PLACED
    dict set free $name $inst
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set free_nets [$net getName] 1
        lappend nets [$net getName]
      }
    }
    lappend moved $name
    puts [format "eco: %s moves %+d sites to %.3f um, its nets %s routed again" $name $sites \
      [microns [lindex [$inst getLocation] 0]] $nets]
  }
}

set held {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $free [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $free_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
# the south edge stays clear on the pin layer, M4 and M6, as the engine's own routing keeps it
# (flow/global_route.tcl), so that the level above reaches the pins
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
edge_obstructions M4 $covered
edge_obstructions M6 {}
edge_obstructions $pin_layer $columns

connect_supplies
set result [edit_session_place]
puts "eco: placed, globally routed: $result"
set route_args [list -bottom_routing_layer M1 -top_routing_layer M6 -droute_end_iter $route_iterations]
set result [edit_session_route $route_args [list -ext_model_file $kit/rcx_patterns.rules]]
puts "eco: routed: $result"
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set check $out/route_check.rpt
detailed_route -check_only -output_drc $check
set left [reroute_violations $check 3 {*}$route_args -output_drc $out/route_reroute_drc.rpt]
puts "route: $left violations left"
if {$left} {
  error "eco: $left routing violations left"
}
check_placement -verbose
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box yMin] == 0 && [$box yMax] == $keepout} {
    odb::dbObstruction_destroy $obstruction
  }
}

set handle [open $out/eco_cells.txt w]
puts $handle "# generated by flow/eco_engine.tcl"
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]] && ![[$inst getMaster] isFiller]} {
    puts $handle "added [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach name $moved {
  set inst [$block findInst $name]
  puts $handle [format "moved %s %.3f %.3f" $name [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]]
}
close $handle
close_stage $::env(OUT_DB)

extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
