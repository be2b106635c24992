source flow/common.tcl
source flow/checks.tcl
source flow/checks_top.tcl
open_stage $::env(IN)
bar_cells
routing_setup
set_wire_rc -signal -layer $signal_estimate_layer

# Where the layout names them, each merge bank's registers and clock gate stand in a block of rows
# at its engines' output pins (with a shift in um), fixed while the logic is placed around them, so
# that the merge wires follow from the floorplan rather than from where the placer leaves each register.
set banks {}
if {[info exists merge_banks]} {
  set block [ord::get_db_block]
  set spine_middle [expr {[[$block getDieArea] yMax] / 2}]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {abs([$box yMin] - $spine_middle) < [dbu 20]} {
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach {prefix engines row_offset shift} $merge_banks {
    set sum 0
    set count 0
    foreach index $engines {
      foreach iterm [[$block findInst u_engine_$index] getITerms] {
        if {[$iterm isOutputSignal] && ![string match scan_out* [[$iterm getMTerm] getName]]} {
          set box [$iterm getBBox]
          incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
          incr count
        }
      }
    }
    set cells {}
    set name [string map {[ \\[ ] \\]} $prefix]
    foreach inst [$block getInsts] {
      if {[string first $name [$inst getName]] == 0 && ([[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]])} {
        lappend cells $inst
      }
    }
    set cells [lsort -command compare_names $cells]
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set rows [$block getRows]
    set row_index 0
    set best inf
    foreach row $rows {
      set gap [expr {abs([[$row getBBox] yMin] - $spine_middle)}]
      if {$gap < $best} {
        set best $gap
        set middle $row
      }
    }
    set row_list [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
    set start [expr {[lsearch $row_list $middle] + $row_offset}]
    set site [[$middle getSite] getWidth]
    set per_row [expr {int(ceil(double($width) / $bank_rows / $site)) * $site}]
    set x0 [expr {($sum / $count + [dbu $shift] - $per_row / 2) / $site * $site}]
    set row [lindex $row_list $start]
    set x $x0
    foreach inst $cells {
      set cell_width [[$inst getMaster] getWidth]
      while 1 {
        if {$x + $cell_width > $x0 + $per_row + [dbu 2.0]} {
          incr start
          set row [lindex $row_list $start]
          set x $x0
        }
        set y [[$row getBBox] yMin]
        set clash 0
        foreach box $taken {
          lassign $box bx0 by0 bx1 by1
          if {$x < $bx1 && $x + $cell_width > $bx0 && $y < $by1 && $y + [[$inst getMaster] getHeight] > $by0} {
            set x [expr {($bx1 + $site - 1) / $site * $site}]
            set clash 1
            break
          }
        }
        if {!$clash} {
          break
        }
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend taken [list $x $y [expr {$x + $cell_width}] [expr {$y + [[$inst getMaster] getHeight]}]]
      lappend banks $inst
      incr x $cell_width
    }
    puts "top: [llength $cells] cells of $prefix placed at [format %.1f [microns [expr {$x0 + $per_row / 2}]]] um"
  }
}

# spread again by timing, now that the chains are in
global_placement -timing_driven -density $place_density
foreach inst $banks {
  $inst setPlacementStatus PLACED
}

# Where the layout names the ports, each one's first register stands at the spine's west end, at
# its pin's height as far as the spine allows. The header budget leaves the pin to register wire
# about half a period, and the tag line's pull had drawn the tag registers 400 um into the spine.
if {[info exists pin_register_ports]} {
  set spine_y0 0
  set spine_y1 [[[ord::get_db_block] getDieArea] yMax]
  foreach inst [sram_instances pcl_engine] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set spine_y0 [expr {max($spine_y0, [$box yMax] + [dbu $macro_halo])}]
    } else {
      set spine_y1 [expr {min($spine_y1, [$box yMin] - [dbu $macro_halo])}]
    }
  }
  set moved 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pin_register_ports [$bterm getName]]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, $spine_y0), $spine_y1 - [dbu $row_height])}]
    # through buffers and inverters, and where the layout allows it one gate of other logic, as the
    # header valid's gate with the accept enable and the reset; a register behind such a gate, and
    # the gate, stand at pin_register_gate_x, between the pin and the gate's other inputs
    set nets [list [list [$bterm getNet] {}]]
    while {[llength $nets]} {
      lassign [lindex $nets 0] net gates
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend nets [list [[$inst getFirstOutput] getNet] $gates]
        } elseif {[info exists pin_register_gates] && [llength $gates] < $pin_register_gates
                  && ![[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
          lappend nets [list [[$inst getFirstOutput] getNet] [concat $gates [list $inst]]]
        } elseif {[[$inst getMaster] isSequential]} {
          set x [expr {[llength $gates] ? $pin_register_gate_x : $pin_register_x}]
          foreach cell [concat $gates [list $inst]] {
            $cell setLocation [dbu $x] $y
            $cell setPlacementStatus PLACED
          }
          incr moved
        }
      }
    }
  }
  puts "top: $moved port registers moved to the spine's west end"
}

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

# the merge banks' outputs cross the spine to the next bank, and take the upper layers where the
# layout sets them, so that their delay does not follow the detours at the key builder's cluster
if {[info exists merge_net_registers]} {
  set merge_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $merge_net_registers {
      if {[string match $pattern [$inst getName]]} {
        foreach net [lindex [register_tree [$inst getName]] 1] {
          lappend merge_nets [get_nets [$net getName]]
        }
        break
      }
    }
  }
  route_nets_on_layers $long_net_layers $merge_nets
  puts "top: [llength $merge_nets] merge nets on $long_net_layers"
}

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
