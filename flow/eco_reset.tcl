# The reset's entry on the routed top. rst_n's fall is a timed input (func.sdc): every register that
# takes the reset through its D pin or a clock gate's enable must take it at the edge after the one
# that its window counts from. The stages before this one read constraints that bound the fall only
# to the synchronizers' clear pins, and they left the result synchronizer's two flops in the east
# column, while its clear gate and its output gate stand with the result logic that reads it, so the
# fall crossed the east half of the die twice on repeaters sized for the old bounds. This stage
#  - moves the result synchronizer's flops, their ties and the gate between them beside its clear
#    gate, on the leaf of the clock tree nearest that place;
#  - takes out the repeaters from its clear gate to its flops and from its flops to its output gate,
#    which the move makes local, and those on rst_n, but for the pin's own input buffer;
#  - where the layout asks, gives each result register the reset at its D pin, through a gate of
#    its own in place of the result logic;
#  - gives rst_n a chain of strong repeaters, evenly spaced on the upper layers, from that buffer to
#    the result synchronizer's clear and bypass gates;
#  - repairs the setup of the cells on the reset's paths, from rst_n through both synchronizers to
#    the registers that take the reset, with every other cell and wire held, and routes the changed
#    nets; the fill follows in the next stage.
source flow/common.tcl
source flow/checks.tcl
source flow/checks_top.tcl
set ::clock_tree_built 1
set out $::env(OUT_DIR)
open_corners $::env(IN)
set_propagated_clock [all_clocks]
routing_setup
top_repair_settings
bar_cells

set block [ord::get_db_block]
set start_names {}
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}

proc layout_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "reset: no net $name in the layout"
  }
  return $net
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the worst setup slack of rst_n's fall, in ps, and the report of its worst paths
proc reset_entry {report} {
  set ends [find_timing_paths -fall_from [get_ports rst_n] -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    error "reset: no timed path from the fall of rst_n"
  }
  report_checks -fall_from [get_ports rst_n] -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $report
  report_checks -fall_from [get_ports rst_n] -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 >> $report
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
puts [format "reset: entry setup %.1f ps before the edit" [reset_entry $out/reset_before.rpt]]
# The nets behind the ports that the constraints hold by case analysis (scan_en, test_mode) carry no
# slew in the timer, so no repair of the flow sees them, while the sign-off checks their slews in every
# mode. Where the layout asks (case_net_slews), those over their limit on the routed wires with the
# case analysis lifted are found here, join the repair below and have their slews repaired with it
# lifted.
set case_ports {}
set case_slew_nets {}
if {[info exists case_net_slews] && $case_net_slews} {
  set case_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $case_ports
  set report $out/case_slews.rpt
  report_check_types -max_slew -violators -digits 1 > $report
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} {
      error "reset: no net at the slew violation $name"
    }
    lappend case_slew_nets [get_full_name $net]
  }
  close $handle
  set case_slew_nets [lsort -unique $case_slew_nets]
  set_case_analysis 0 $case_ports
  puts "reset: [llength $case_slew_nets] nets over their slew limit with the case analysis lifted"
}

edit_session_open

# the repeaters below a net, through any depth of buffers; a buffer that a port drives stays
proc repeaters_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      if {![llength [$current getBTerms]]} {
        lappend found [$inst getName]
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend queue [$pin getNet]
        }
      }
    }
  }
  return $found
}

# the pairs of inverters right below a net whose first drives only the second, taken out with the
# second's loads moved onto the net; returns how many
proc inverter_pairs_below {net} {
  set block [ord::get_db_block]
  set pairs 0
  foreach iterm [$net getITerms] {
    set first [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match INV* [[$first getMaster] getName]]} {
      continue
    }
    set middle [[$first findITerm Y] getNet]
    if {$middle eq "NULL" || [llength [$middle getBTerms]]} {
      continue
    }
    set seconds {}
    foreach load [$middle getITerms] {
      if {[$load getInst] eq $first} {
        continue
      }
      if {![string match INV* [[[$load getInst] getMaster] getName]]} {
        set seconds {}
        break
      }
      lappend seconds [$load getInst]
    }
    if {![llength $seconds]} {
      continue
    }
    foreach second $seconds {
      set output [[$second findITerm Y] getNet]
      if {$output ne "NULL"} {
        foreach load [$output getITerms] {
          if {[$load getInst] ne $second} {
            $load disconnect
            $load connect $net
          }
        }
        foreach bterm [$output getBTerms] {
          $bterm disconnect
          $bterm connect $net
        }
      }
      odb::dbInst_destroy $second
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
    }
    odb::dbInst_destroy $first
    odb::dbNet_destroy $middle
    incr pairs
  }
  return $pairs
}

# the repeaters on rst_n and on the result synchronizer's nets come out, buffers and pairs of
# inverters alike, until none is left below them
set syncs {u_reset_sync u_reset_sync_result}
proc repeated_nets {} {
  set block [ord::get_db_block]
  set repeated [list [[$block findBTerm rst_n] getNet] [layout_net u_reset_sync_result.clear_n]]
  foreach inst [$block getInsts] {
    if {[string match "u_reset_sync_result.stage_*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend repeated [[$inst findITerm QN] getNet]
    }
  }
  return $repeated
}
set names {}
set pairs 0
while {1} {
  set found {}
  foreach net [repeated_nets] {
    set found [concat $found [repeaters_below $net]]
  }
  set found [lsort -unique $found]
  if {[llength $found]} {
    remove_buffers {*}$found
    set names [concat $names $found]
  }
  # the buffers that stay are those that a port drives: pairs below them come out too
  set collapsed 0
  foreach net [repeated_nets] {
    set below [list $net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend below $output
        }
      }
    }
    foreach net_below $below {
      incr collapsed [inverter_pairs_below $net_below]
    }
  }
  if {!$collapsed} {
    break
  }
  incr pairs $collapsed
}
puts "reset: [llength $names] repeaters taken out"
if {$pairs} {
  puts "reset: $pairs pairs of inverters taken out"
}

# Where the layout asks (result_clock_trim), that many of the delay buffers that the tree step put
# ahead of the result registers' clock gate come out again, nearest the gate first, so that the
# result registers take their clock that much earlier with every other cell and wire of the layout
# as routed
if {[info exists result_clock_trim]} {
  set cut [string last / $result_gate_clock_pin]
  set gate [$block findInst [string range $result_gate_clock_pin 0 [expr {$cut - 1}]]]
  if {$gate eq "NULL"} {
    error "reset: no result clock gate for $result_gate_clock_pin"
  }
  set gate_pin [string range $result_gate_clock_pin [expr {$cut + 1}] end]
  set trimmed {}
  for {set stage 0} {$stage < $result_clock_trim} {incr stage} {
    set driver [driver_of [[$gate findITerm $gate_pin] getNet]]
    if {$driver eq "NULL" || ![string match result_clock_delay* [$driver getName]]} {
      error "reset: no delay buffer left ahead of $result_gate_clock_pin"
    }
    lappend trimmed [$driver getName]
    remove_buffers [$driver getName]
  }
  set names [concat $names $trimmed]
  puts "reset: result clock delay buffers taken out: $trimmed"
}

# the result synchronizer's flops and ties go beside its clear gate
set clear_gate [driver_of [layout_net u_reset_sync_result.clear_n]]
if {$clear_gate eq "NULL"} {
  error "reset: u_reset_sync_result.clear_n has no driver"
}
set moved {}
foreach inst [$block getInsts] {
  if {[string match "u_reset_sync_result.stage_*" [$inst getName]]} {
    lappend moved $inst
  }
}
if {[llength $moved] != 4} {
  error "reset: [llength $moved] cells of the result synchronizer, not its two flops and two ties"
}
# and so does the gate between its flops, which turns the first flop's QN into the second's D
foreach inst $moved {
  if {[string match "u_reset_sync_result.stage_2*" [$inst getName]] && [[$inst getMaster] isSequential]} {
    set between [driver_of [[$inst findITerm D] getNet]]
    if {$between eq "NULL" || [[$between getMaster] isSequential]} {
      error "reset: no gate drives the second flop's D pin"
    }
    lappend moved $between
  }
}
# they leave the east column's region, which would hold them to it
foreach inst $moved {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group removeInst $inst
  }
  $inst setLocation [[$clear_gate getBBox] xMin] [[$clear_gate getBBox] yMin]
  $inst setPlacementStatus PLACED
}
lassign [inst_center $clear_gate] target_x target_y
puts [format "reset: result synchronizer moved to (%.1f, %.1f) um" [microns $target_x] [microns $target_y]]

# its flops take their clock from the nearest leaf buffer of the tree's ungated part whose registers
# are clocked within reset_leaf_window of the registers' mean at SS, because the synchronizer's flops
# count among the port registers; the nearest leaf alone stood 61 ps early on one layout
proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc clock_arrival {iterm} {
  set pin [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  with_output_to_variable text {report_arrival -scene ss -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "reset: no rising clock at [[$iterm getInst] getName]"
  }
  return [expr {($early + $late) / 2}]
}

estimate_parasitics -placement
set arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && [lsearch -exact $moved $inst] < 0} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      dict set arrivals [$inst getName] [clock_arrival $clock]
    }
  }
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

set leaf NULL
set best -1
set leaf_arrival 0
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match clkbuf_leaf_* [$driver getName]] || ![ungated $net]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [dict exists $arrivals $name]} {
      lappend sinks [dict get $arrivals $name]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set arrival [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
  if {abs($arrival - $mean) > $reset_leaf_window} {
    continue
  }
  lassign [inst_center $driver] x y
  set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  if {$best < 0 || $distance < $best} {
    set best $distance
    set leaf $net
    set leaf_arrival $arrival
  }
}
if {$leaf eq "NULL"} {
  error "reset: no leaf of the clock tree"
}
set rewired {}
foreach inst $moved {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    continue
  }
  set old [$clock getNet]
  lappend rewired $old
  $clock disconnect
  $clock connect $leaf
}
lappend rewired $leaf
foreach net [lsort -unique $rewired] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts [format "reset: its flops clocked from %s, %.1f um from it, its registers %+.1f ps from the mean of %.1f ps" \
  [$leaf getName] [microns $best] [expr {$leaf_arrival - $mean}] $mean]

# Where the layout asks (reset_gate_registers), the result registers take the reset at their D pins:
# each gets an AND of its D value with the result synchronizer's output beside it, and the gates
# through which that output entered their cones take a constant 1 in its place, so that the cones
# compute the values of a result as though no reset were there. Every result register's D value is
# 0 while the synchronizer's output is 0 (the interface's outputs are 0 without a result), so each
# register's input is unchanged as a function, which the sign-off's equivalence proves; the reset
# then reaches the bank through one gate in place of the result logic.
set reset_gates {}
set tied {}
if {[info exists reset_gate_registers] && $reset_gate_registers} {
  set sync_out [layout_net u_reset_sync_result.rst_sync_n]
  set registers {}
  foreach reg [$block getInsts] {
    if {[string match "u_egress.res_*" [$reg getName]] && [[$reg getMaster] isSequential]} {
      dict set registers [$reg getName] $reg
    }
  }
  # the registers and gate pins that a net's cone reaches through logic
  proc cone_ends {net} {
    set ends {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$current getName]]} {
        continue
      }
      dict set seen [$current getName] 1
      if {[llength [$current getBTerms]]} {
        dict set ends port 1
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
          dict set ends [$inst getName] 1
          continue
        }
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend queue [$pin getNet]
          }
        }
      }
    }
    return [dict keys $ends]
  }
  set tie_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]
  set gate_master [[ord::get_db] findMaster $reset_gate_cell]
  foreach iterm [$sync_out getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set outputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend outputs [$pin getNet]
      }
    }
    set only_registers [llength $outputs]
    foreach output $outputs {
      foreach end [cone_ends $output] {
        if {![dict exists $registers $end]} {
          set only_registers 0
        }
      }
    }
    if {!$only_registers} {
      continue
    }
    set name reset_tie_[llength $tied]
    set tie [odb::dbInst_create $block $tie_master $name]
    set net [odb::dbNet_create $block ${name}_h]
    [$tie findITerm H] connect $net
    $iterm disconnect
    $iterm connect $net
    set box [$inst getBBox]
    $tie setLocation [$box xMin] [$box yMin]
    $tie setPlacementStatus PLACED
    lappend tied $tie
    puts "reset: [$inst getName]/[[$iterm getMTerm] getName] takes a constant 1 for the synchronizer's output"
  }
  if {![llength $tied]} {
    error "reset: no gate of the result registers' cones reads the synchronizer's output"
  }
  set index 0
  dict for {reg_name reg} $registers {
    set d [$reg findITerm D]
    set old [$d getNet]
    set gate [odb::dbInst_create $block $gate_master reset_gate_$index]
    set net [odb::dbNet_create $block reset_gate_${index}_y]
    $d disconnect
    $d connect $net
    [$gate findITerm Y] connect $net
    [$gate findITerm A] connect $old
    [$gate findITerm B] connect $sync_out
    set box [$reg getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    lappend reset_gates $gate
    incr index
  }
  puts "reset: [llength $reset_gates] result registers take the reset at their D pins, [llength $tied] cone inputs tied"
}

# a chain of repeaters from a source place to loads at a target place, evenly spaced between them;
# returns the chain's nets, the loads' first
proc repeater_chain {loads source_x source_y target_x target_y stages} {
  set block [ord::get_db_block]
  set nets {}
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set fraction [expr {double($stage) / ($stages + 1)}]
    set x [expr {[microns $source_x] + $fraction * ([microns $target_x] - [microns $source_x])}]
    set y [expr {[microns $source_y] + $fraction * ([microns $target_y] - [microns $source_y])}]
    set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $::reset_chain_cell -load_pins $loads \
      -location [list $x $y] -buffer_name reset_chain -net_name reset_chain]]]
    lappend nets [[$buffer findITerm Y] getNet]
    set loads [get_pins [$buffer getName]/A]
  }
  return $nets
}

# rst_n's run to the result synchronizer: a chain of repeaters from the pin's buffer to the gates
# that read rst_n beside the synchronizer, on the long nets' layers
set port_buffer {}
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_buffer [$iterm getInst]
  }
}
if {[llength $port_buffer] != 1 || ![string match BUF* [[[lindex $port_buffer 0] getMaster] getName]]} {
  error "reset: rst_n drives [llength $port_buffer] cells, not one input buffer"
}
set source_net [[[lindex $port_buffer 0] findITerm Y] getNet]
lassign [inst_center [lindex $port_buffer 0]] source_x source_y
set far_pins {}
foreach iterm [$source_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [inst_center [$iterm getInst]] x y
    if {abs($x - $target_x) + abs($y - $target_y) < abs($x - $source_x) + abs($y - $source_y)} {
      lappend far_pins [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
  }
}
if {![llength $far_pins]} {
  error "reset: no gate that reads rst_n stands near the result synchronizer"
}
set chain_nets [repeater_chain $far_pins $source_x $source_y $target_x $target_y $reset_chain_stages]
foreach net $chain_nets {
  set driver [driver_of $net]
  dict set free [$driver getName] $driver
}
lappend chain_nets $source_net
route_nets_on_layers $long_net_layers [lmap net $chain_nets {get_nets [$net getName]}]
puts "reset: rst_n reaches [llength $far_pins] gates beside the result synchronizer through $reset_chain_stages $reset_chain_cell"

# the synchronizer's output reaches result registers that stand far from it (the base top's bank in
# the east column) through a chain of its own
if {[llength $reset_gates]} {
  set sync_driver [driver_of [layout_net u_reset_sync_result.rst_sync_n]]
  lassign [inst_center $sync_driver] sync_x sync_y
  set far_gates {}
  set sum_x 0
  set sum_y 0
  foreach gate $reset_gates {
    lassign [inst_center $gate] x y
    if {abs($x - $sync_x) + abs($y - $sync_y) > [dbu $reset_chain_reach]} {
      lappend far_gates [get_pins [$gate getName]/B]
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $far_gates]} {
    set gates_x [expr {$sum_x / [llength $far_gates]}]
    set gates_y [expr {$sum_y / [llength $far_gates]}]
    set stages [expr {max(1, int(([microns [expr {abs($gates_x - $sync_x) + abs($gates_y - $sync_y)}]]) / $reset_chain_step))}]
    set output_chain [repeater_chain $far_gates $sync_x $sync_y $gates_x $gates_y $stages]
    set chain_nets [concat $chain_nets $output_chain]
    route_nets_on_layers $long_net_layers [lmap net $output_chain {get_nets [$net getName]}]
    puts "reset: [llength $far_gates] result registers' gates reached through $stages $reset_chain_cell"
  }
}

# the cells on the reset's paths: from rst_n and each synchronizer's flop output, through the clear
# gates, the output gates and the cones behind them, up to the registers and gate enables that take
# the reset, which the repair may size and buffer
set free {}
set queue [list [[$block findBTerm rst_n] getNet]]
foreach sync $syncs {
  foreach inst [$block getInsts] {
    if {[string match "$sync.stage_2*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend queue [[$inst findITerm QN] getNet]
    }
  }
}
set seen {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]
        || [string match ICG* [$master getName]]} {
      continue
    }
    dict set free [$inst getName] $inst
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend queue [$pin getNet]
      }
    }
  }
}
foreach inst $moved {
  dict set free [$inst getName] $inst
}
foreach inst [concat $reset_gates $tied] {
  dict set free [$inst getName] $inst
}
dict set free [$clear_gate getName] $clear_gate
# the nets of the free cells, and rst_n's own, may take new repeaters
set free_nets [dict create [[[$block findBTerm rst_n] getNet] getName] 1]
dict for {name inst} $free {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set free_nets [$net getName] 1
    }
  }
}
# the nets found over their slew limit with the case analysis lifted, and their cells
set case_nets 0
foreach name $case_slew_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr case_nets
  dict set free_nets $name 1
  foreach iterm [$net getITerms] {
    dict set free [[$iterm getInst] getName] [$iterm getInst]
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
puts "reset: [dict size $free] cells and [dict size $free_nets] nets free for the repair"
connect_supplies

set result [edit_session_place]
puts "reset: placed, globally routed: $result"
# the chains keep their repeaters, as placed, through the repair: rst_n's pin net, its input
# buffer and every chain net and repeater
set chain_cells {}
foreach net [concat [list [[$block findBTerm rst_n] getNet]] $chain_nets] {
  $net setDoNotTouch 1
  lappend held_nets $net
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    $driver setDoNotTouch 1
    lappend held $driver
    lappend chain_cells $driver
  }
}
puts "reset: [llength $chain_cells] repeaters and [llength $chain_nets] nets of the chains held"
if {$case_nets} {
  # the estimate leaves the wires of nets under case analysis out, so it is made with it lifted
  unset_case_analysis $case_ports
  estimate_parasitics -placement
  repair_design
  set_case_analysis 0 $case_ports
  # placed and timed again, so that the timing repair works on the session's wires
  set result [edit_session_place]
  puts "reset: $case_nets nets behind the case-analysis ports repaired for slew: $result"
}
repair_area_price $eco_area_per_period
repair_timing -setup -setup_margin $reset_setup_margin -skip_pin_swap
# Where the layout names a margin (reset_hold_margin), rst_n's rise inside its window is also held
# that far from the synchronizers' removal limit, before routing, so that the hold buffers are
# routed with the rest
if {[info exists reset_hold_margin]} {
  repair_timing -hold -hold_margin $reset_hold_margin
}
set result [edit_session_place]
puts "reset: repaired: $result"

set route_args [list -bottom_routing_layer M1 -top_routing_layer M7 -droute_end_iter $route_iterations]
set result [edit_session_route $route_args [list -ext_model_file $kit/rcx_patterns.rules]]
puts "reset: routed: $result"
repair_on_routed_wires $reset_setup_margin 0 [list -ext_model_file $kit/rcx_patterns.rules] \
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
set left [reroute_violations $check $reroute_rounds {*}$route_args -output_drc $out/route_reroute_drc.rpt]
puts "route: $left violations left"
check_placement -verbose

# the stage's record: repeaters taken out, cells moved and added
set handle [open $out/reset_cells.txt w]
puts $handle "# generated by flow/eco_reset.tcl"
foreach name $names {
  puts $handle "removed $name"
}
foreach inst $moved {
  lassign [inst_center $inst] x y
  puts $handle [format "moved %s %.3f %.3f" [$inst getName] [microns $x] [microns $y]]
}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]] && ![[$inst getMaster] isFiller]} {
    puts $handle "added [$inst getName] [[$inst getMaster] getName]"
  }
}
close $handle
close_stage $::env(OUT_DB)

extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
puts [format "reset: entry setup %.1f ps after the edit" [reset_entry $out/reset_after.rpt]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
