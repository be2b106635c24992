# Functional ECO of the routed top: the patch of scripts/eco_cones.py (the changed endpoints'
# cones as the new synthesis has them) goes into the base top's routed layout, the gates that
# are left without a load are swept, the new gates are placed beside their pins and only the
# nets that changed are routed. Every other cell keeps its place, and every other wire stays.
#
# The layout is read from the base top's routed DEF with the engine abstract of this revision,
# so that the router sees the final engine's obstructions along the engine edges.
source flow/common.tcl
source flow/checks.tcl
source flow/checks_top.tcl
set ::clock_tree_built 1
set out $::env(OUT_DIR)

read_kit_lefs
define_corners ss ff
read_kit_libs SS ss
read_kit_libs FF ff
read_def $::env(IN_DEF)
read_sdc $::env(SDC)
source $kit/setRC.tcl
set_propagated_clock [all_clocks]
routing_setup
top_repair_settings

set block [ord::get_db_block]
set db [ord::get_db]
set start_names {}
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}
source $::env(PATCH)

# names as the layout holds them: a bus bit keeps its brackets escaped
proc layout_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no instance $name in the layout"
}

proc layout_iterm {key} {
  set split [string last ":" $key]
  set inst [layout_inst [string range $key 0 [expr {$split - 1}]]]
  set pin [string range $key [expr {$split + 1}] end]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on [$inst getName]"
  }
  return $iterm
}

# the edit session opens before the edits, on extracted wires
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
edit_session_open


# sources: the nets at the base layout's register outputs
set nets {}
dict for {net key} [dict get $patch sources] {
  if {[string match port:* $key]} {
    error "eco: input ports as sources are not handled ($key)"
  }
  set layout_net [[layout_iterm $key] getNet]
  if {$layout_net eq "NULL"} {
    error "eco: source $key has no net in the layout"
  }
  dict set nets $net $layout_net
}
# A source can be read from the base's own repeated copy of it nearest the changed endpoints
# (eco_source_taps): the base carries each header bit to its decoder logic on repeaters, and cones
# that read the register itself must cross the same span again on wires of their own.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[info exists eco_source_taps] && $eco_source_taps} {
  set sum_x 0
  set sum_y 0
  dict for {key net} [dict get $patch endpoints] {
    lassign [inst_center [[layout_iterm $key] getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [dict size [dict get $patch endpoints]]
  set anchor_x [expr {$sum_x / $count}]
  set anchor_y [expr {$sum_y / $count}]
  set taps 0
  dict for {name source} $nets {
    lassign [inst_center [[$source getFirstOutput] getInst]] x y
    set best $source
    set best_distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    set queue [list $source]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        # a hold buffer delays its copy for the hold of the loads behind it: no tap lies beyond it
        if {[string match hold* [$inst getName]]} {
          continue
        }
        set copy [[$inst findITerm Y] getNet]
        if {$copy eq "NULL"} {
          continue
        }
        lappend queue $copy
        lassign [inst_center $inst] x y
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {$distance < $best_distance} {
          set best $copy
          set best_distance $distance
        }
      }
    }
    if {$best ne $source} {
      incr taps
    }
    dict set nets $name $best
  }
  puts "eco: $taps of [dict size $nets] sources read from repeated copies near the endpoints"
}

if {[dict size [dict get $patch constants]]} {
  error "eco: constants in the patch are not handled"
}

# new gates and their nets
set added {}
foreach gate [dict get $patch gates] {
  set master [$db findMaster [dict get $gate cell]]
  if {$master eq "NULL"} {
    error "eco: no master [dict get $gate cell]"
  }
  set name [dict get $gate name]
  if {[$block findInst $name] ne "NULL"} {
    error "eco: instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  foreach {pin net} [concat [dict get $gate inputs] [dict get $gate outputs]] {
    if {![dict exists $nets $net]} {
      if {[$block findNet $net] ne "NULL"} {
        error "eco: net $net exists already"
      }
      dict set nets $net [odb::dbNet_create $block $net]
    }
    [$inst findITerm $pin] connect [dict get $nets $net]
  }
}

# the changed endpoints move to the new cones
set freed {}
dict for {key net} [dict get $patch endpoints] {
  set iterm [layout_iterm $key]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend freed $old
  }
  $iterm connect [dict get $nets $net]
}

# sweep: a gate whose outputs now drive nothing goes, and its inputs are looked at in turn
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}
set removed {}
set queue {}
foreach net $freed {
  lappend queue [$net getName]
}
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [net_loads $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match TIE* [$master getName]]} {
      continue
    }
    set live 0
    set outputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend outputs [$pin getNet]
        if {[net_loads [$pin getNet]]} {
          set live 1
        }
      }
    }
    if {$live} {
      continue
    }
    foreach pin [$inst getITerms] {
      set input_net [$pin getNet]
      if {$input_net ne "NULL" && [$pin isInputSignal] && [$input_net getSigType] eq "SIGNAL"} {
        lappend queue [$input_net getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {$output ne $net && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
        odb::dbNet_destroy $output
      }
    }
    break
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $added] gates added, [llength $removed] swept"

# Where the layout names a delay (eco_capture_delay: cell and count), the changed registers take
# their clock that many buffers late, one chain on each leaf net that reaches them. Their cones
# launch from header registers that are clocked about 80 ps after them, and their own outputs keep
# over 200 ps of setup. Their scan inputs are freed for the hold repair.
set capture_buffers {}
if {[info exists eco_capture_delay]} {
  lassign $eco_capture_delay capture_cell capture_count
  set capture_pins {}
  foreach key [dict keys [dict get $patch endpoints]] {
    set inst [[layout_iterm $key] getInst]
    dict lappend capture_pins [[[$inst findITerm CLK] getNet] getName] $inst
    set scan_net [[$inst findITerm SI] getNet]
    if {$scan_net ne "NULL"} {
      dict set nets scan_in_[$inst getName] $scan_net
    }
  }
  dict for {clock_net insts} $capture_pins {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach inst [lsort -unique $insts] {
      lappend pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
      lassign [inst_center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {$sum_x / [llength $pins] / 1000.0}] [expr {$sum_y / [llength $pins] / 1000.0}]]
    for {set stage 0} {$stage < $capture_count} {incr stage} {
      set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $capture_cell -load_pins $pins \
        -location $location -buffer_name capture_delay -net_name capture_delay]]]
      lappend capture_buffers $buffer
      foreach pin {A Y} {
        set net [[$buffer findITerm $pin] getNet]
        dict set nets capture_[$net getName] $net
      }
    }
    puts "eco: $capture_count $capture_cell ahead of [llength $pins] clock pins on $clock_net"
  }
}

# named base cells take another size in place (eco_resized_cells: name and cell pairs)
if {[info exists eco_resized_cells]} {
  foreach {name cell} $eco_resized_cells {
    set inst [layout_inst $name]
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "eco: no master $cell"
    }
    puts "eco: $name from [[$inst getMaster] getName] to $cell"
    $inst swapMaster $master
  }
}

# the base top's cells stay as they are: repair may size and buffer only what the patch adds
# and keep their places: the legalizer moves only the new cells
set held {}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    $inst setDoNotTouch 1
    lappend held $inst
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
foreach buffer $capture_buffers {
  $buffer setDoNotTouch 0
  $buffer setPlacementStatus PLACED
  set held [lsearch -all -inline -not -exact $held $buffer]
  set locked [lsearch -all -inline -not -exact $locked $buffer]
}
# and so do their nets, but for those that the patch reads or adds: the source nets may take
# buffers for the new loads
set free_nets {}
dict for {name net} $nets {
  dict set free_nets [$net getName] 1
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $free_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# each new gate starts at the mean of the pins that it connects, new gates' own places
# taken from the previous round, and the router's session places it legally
proc pin_place {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set places {}
foreach inst $added {
  dict set places [$inst getName] {}
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      # an input counts its driver, the output its loads
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || ([$iterm isInputSignal] && ![$other isOutputSignal])} {
          continue
        }
        set other_inst [$other getInst]
        if {[dict exists $places [$other_inst getName]]} {
          set place [dict get $places [$other_inst getName]]
          if {$place eq {}} {
            continue
          }
        } else {
          set place [pin_place $other]
        }
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
        incr count
      }
    }
    if {$count} {
      dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  set place [dict get $places [$inst getName]]
  if {$place eq {}} {
    error "eco: no place for [$inst getName]"
  }
  $inst setLocation [lindex $place 0] [lindex $place 1]
  $inst setPlacementStatus PLACED
}
connect_supplies

# place the new gates and route the changed nets globally, then repair what the edit costs: the
# added loads on the sources and the new cones' long wires (from the west column to the east)
set result [edit_session_place]
puts "eco: placed, globally routed: $result"
repair_design
repair_area_price $eco_area_per_period
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
# A late capture clock takes hold from the changed registers' scan inputs: their hold buffers are
# placed here, so that they are routed with the cones rather than in the rounds on routed wires.
if {[llength $capture_buffers]} {
  repair_timing -hold
}
set result [edit_session_place]
puts "eco: repaired: $result"

# then route them in detail, on M1 to M7 as the base top
set route_args [list -bottom_routing_layer M1 -top_routing_layer M7 -droute_end_iter $route_iterations]
set result [edit_session_route $route_args [list -ext_model_file $kit/rcx_patterns.rules]]
puts "eco: routed: $result"

# the new cones' routed wires are slower than their global routes, so they are repaired once more
# on extracted wires, with the base still held
repair_on_routed_wires $eco_setup_margin 0 [list -ext_model_file $kit/rcx_patterns.rules] \
  [list -output_drc $out/route_repair_drc.rpt]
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
file copy -force $check $out/route_check_first.rpt

# The clock and reset nets keep their routed wires. A violation on one of them stops the ECO, so
# that it is mended at its cause instead of being rerouted with the rest.
set kept {}
set queue [list [[$block findBTerm clk] getNet] [[$block findBTerm rst_n] getNet]]
foreach name {u_reset_sync.rst_sync_n u_reset_sync_result.rst_sync_n} {
  lappend queue [$block findNet $name]
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $kept [$net getName]]} {
    continue
  }
  dict set kept [$net getName] 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|ICG)} [$master getName]]} {
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal]} {
          lappend queue [$pin getNet]
        }
      }
    }
  }
}
set handle [open $check]
set named [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
close $handle
foreach name $named {
  if {[dict exists $kept [string range $name 4 end]]} {
    error "eco: the route check names [string range $name 4 end], a clock or reset net, which is not rerouted"
  }
}
puts "eco: [dict size $kept] clock and reset nets kept out of the reroute"
set left [reroute_violations $check $reroute_rounds {*}$route_args -output_drc $out/route_reroute_drc.rpt]
puts "route: $left violations left"

# fill the gaps that the placement of the new gates left, and join the supplies
filler_placement $fill_cells
connect_supplies
check_placement -verbose
check_supplies

# the patch's record: gates added and swept, for the frozen comparison's exceptions
set handle [open $out/eco_cells.txt w]
puts $handle "# generated by flow/eco_top.tcl"
foreach inst $added {
  puts $handle "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $start_names [$inst getName]] && [lsearch -exact $added $inst] < 0 && ![$master isFiller]} {
    puts $handle "repair [$inst getName] [$master getName]"
  }
}
foreach name [lsort $removed] {
  puts $handle "swept $name"
}
close $handle

write_def $out/final.def
write_verilog $out/final.v
close_stage $::env(OUT_DB)

# timing on extracted wires, for the record: the changed endpoints, then the usual reports
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
set endpoint_pins {}
dict for {key net} [dict get $patch endpoints] {
  set split [string last ":" $key]
  set inst [layout_inst [string range $key 0 [expr {$split - 1}]]]
  lappend endpoint_pins [get_pins "[$inst getName]/[string range $key [expr {$split + 1}] end]"]
}
report_checks -path_delay max -to $endpoint_pins -group_path_count 20 -format end -digits 1 > $out/eco_endpoints.rpt
report_checks -path_delay min -to $endpoint_pins -group_path_count 20 -format end -digits 1 >> $out/eco_endpoints.rpt
report_checks -path_delay max -to $endpoint_pins -digits 1 >> $out/eco_endpoints.rpt
source flow/reports.tcl
source flow/reports_top.tcl
