source flow/common.tcl
source flow/checks.tcl
source flow/checks_top.tcl
open_stage $::env(IN)
bar_cells
routing_setup
top_repair_settings
set_wire_rc -signal -layer $signal_estimate_layer

# a block of cells in rows from the spine's middle row plus row_offset, centred on x (dbu), at most
# bank_rows rows, clear of the boxes in the list that taken names, which it extends; FIRM until the
# logic is placed around it
proc place_block {cells x row_offset taken_name} {
  upvar 1 $taken_name taken
  set block [ord::get_db_block]
  set spine_middle [expr {[[$block getDieArea] yMax] / 2}]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set rows [$block getRows]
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
  set per_row [expr {int(ceil(double($width) / $::bank_rows / $site)) * $site}]
  set x0 [expr {($x - $per_row / 2) / $site * $site}]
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
    incr x $cell_width
  }
  return [expr {$x0 + $per_row / 2}]
}

# Where the layout names them, the long merge nets get repeaters at fixed places: each register
# of a bank reaches its loads in the next merge (every load but the scan chain's) through a chain
# of merge_repeater_cell, the first beside the bank, the last at the bank named after it, and the
# others evenly between, at most merge_repeater_spacing um apart. Each stage's repeaters stand
# locked in a block of rows, and the nets between them are dont_touch, so that the repair neither
# adds nor takes out repeaters there. With merge_repeater_sizes fixed the repeaters are dont_touch
# too; else the repair sizes them. merge_repeater_placed 1 puts them in after the timing-driven
# placement, which the legalizer then clears of other cells; 0, before it, so that it places the
# logic around them. Left to the repair, the chain from pair bank 0 took the same six repeaters
# on layouts 85 and 87 (placement densities of 0.50 and 0.51), sized and placed apart, and its
# delay differed by 40 ps (run 22); the trials of run 24 with these chains are recorded there.
proc merge_repeater_chains {bank_x taken_name} {
  upvar 1 $taken_name taken
  set block [ord::get_db_block]
  set spine_middle [expr {[[$block getDieArea] yMax] / 2}]
  foreach {prefix target row_offset} $::merge_repeaters {
    set x_from [dict get $bank_x $prefix]
    set x_to [dict get $bank_x $target]
    set stages [expr {int(ceil(double(abs($x_to - $x_from)) / [dbu $::merge_repeater_spacing]))}]
    set name [string map {[ \\[ ] \\]} $prefix]
    set chains {}
    foreach inst [lsort -command compare_names [$block getInsts]] {
      if {[string first $name [$inst getName]] != 0 || ![[$inst getMaster] isSequential]
          || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set loads {}
      foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$iterm isInputSignal] && !([[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "SI")} {
          lappend loads [get_pins [$iterm getName]]
        }
      }
      if {![llength $loads]} {
        error "top: [$inst getName] has no merge load"
      }
      # from the last stage back to the first, each new repeater driving the one after it
      set chain {}
      for {set stage $stages} {$stage >= 0} {incr stage -1} {
        set x [expr {$x_from + ($x_to - $x_from) * $stage / $stages}]
        set buffer [insert_buffer -buffer_cell $::merge_repeater_cell -load_pins $loads \
          -location [list [microns $x] [microns $spine_middle]] -buffer_name merge_repeater -net_name merge_repeat]
        set repeater [$block findInst [get_full_name $buffer]]
        set chain [linsert $chain 0 $repeater]
        set loads [list [get_pins [$repeater getName]/A]]
      }
      lappend chains $chain
    }
    for {set stage 0} {$stage <= $stages} {incr stage} {
      set cells {}
      foreach chain $chains {
        set repeater [lindex $chain $stage]
        lappend cells $repeater
        if {$::merge_repeater_sizes eq "fixed"} {
          $repeater setDoNotTouch 1
        }
        if {$stage < $stages} {
          [[$repeater getFirstOutput] getNet] setDoNotTouch 1
        }
      }
      set x [expr {$x_from + ($x_to - $x_from) * $stage / $stages}]
      place_block $cells $x $row_offset taken
      foreach repeater $cells {
        $repeater setPlacementStatus LOCKED
      }
    }
    puts "top: [llength $chains] nets of $prefix to $target through [expr {$stages + 1}] repeaters at fixed places\
      [format %.1f [expr {[microns [expr {abs($x_to - $x_from)}]] / $stages}]] um apart"
  }
}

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
  set bank_x {}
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
    set centre [place_block $cells [expr {$sum / $count + [dbu $shift]}] $row_offset taken]
    dict set bank_x $prefix $centre
    lappend banks {*}$cells
    puts "top: [llength $cells] cells of $prefix placed at [format %.1f [microns $centre]] um"
  }
  if {[info exists merge_repeaters] && !$merge_repeater_placed} {
    merge_repeater_chains $bank_x taken
  }
}

# spread again by timing, now that the chains are in
global_placement -timing_driven -density $place_density {*}[place_seed]
foreach inst $banks {
  $inst setPlacementStatus PLACED
}
if {[info exists merge_repeaters] && $merge_repeater_placed} {
  merge_repeater_chains $bank_x taken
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
