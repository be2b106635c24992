# chain k (column c = k / 4, pair j = k mod 4): scan_in[k], a head share of the top's flops,
# engine c chains 2j and 2j + 1, engine c + 4 chains 2j and 2j + 1, a tail share, scan_out[k].
# The RTL links the four engine chains; the flow adds both shares and the ends.

proc pin_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc engine_pin {engine name} {
  set inst [[ord::get_db_block] findInst [format $::scan_blocks $engine]]
  if {$inst eq "NULL"} {
    error "scan: no instance [format $::scan_blocks $engine]"
  }
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "scan: [$inst getName] has no pin $name"
  }
  return $iterm
}

# the input pins that an output reaches through buffers and inverters
proc reached_pins {iterm} {
  set found {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      } else {
        lappend found $load
      }
    }
  }
  return $found
}

proc drives_block {inst} {
  foreach load [reached_pins [$inst findITerm QN]] {
    if {[[[$load getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc drives_port {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return 0
}

proc check_link {from to} {
  if {[lsearch -exact [reached_pins $from] $to] < 0} {
    error "scan: [[$from getInst] getName]/[[$from getMTerm] getName] does not reach [[$to getInst] getName]/[[$to getMTerm] getName]"
  }
}

# a walk through narrow columns from west to east, up and down in turn
proc snake {insts} {
  set column [dbu 5.0]
  set keyed {}
  foreach inst $insts {
    lassign [flop_center $inst] x y
    set band [expr {$x / $column}]
    lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

proc nearest {insts point} {
  set best {}
  set best_distance inf
  foreach inst $insts {
    set gap [distance [flop_center $inst] $point]
    if {$gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  return $best
}

proc without {insts inst} {
  return [lsearch -all -inline -exact -not $insts $inst]
}

proc top_chains {flops} {
  set block [ord::get_db_block]

  # engine ends of each chain, and the links that the RTL must hold between them
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set north [expr {$chain / 4}]
    set south [expr {$north + 4}]
    set first [expr {2 * ($chain % 4)}]
    set second [expr {$first + 1}]
    check_link [engine_pin $north "scan_out\[$first\]"] [engine_pin $north "scan_in\[$second\]"]
    check_link [engine_pin $north "scan_out\[$second\]"] [engine_pin $south "scan_in\[$first\]"]
    check_link [engine_pin $south "scan_out\[$first\]"] [engine_pin $south "scan_in\[$second\]"]
    lappend heads [engine_pin $north "scan_in\[$first\]"]
    lappend tails [engine_pin $south "scan_out\[$second\]"]
  }

  # each chain ends on a result register, which the result budget holds to the east column
  set east {}
  foreach inst $flops {
    if {[drives_port $inst]} {
      lappend east $inst
    }
  }
  set ends {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set inst [nearest $east [pin_center $port]]
    if {$inst eq ""} {
      error "scan: too few result registers for $::scan_chains chain ends"
    }
    set east [without $east $inst]
    lappend ends $inst
  }

  # shares: a flop west of a chain's engine input can join its head, one east of its engine
  # output its tail, and each flop goes to the emptiest chain that it can join
  set counts [lrepeat $::scan_chains 1]
  set head_shares [lrepeat $::scan_chains {}]
  set tail_shares [lrepeat $::scan_chains {}]
  set keyed {}
  foreach inst $flops {
    if {$inst in $ends} {
      continue
    }
    lappend keyed [list [lindex [flop_center $inst] 0] $inst]
  }
  foreach item [lsort -integer -index 0 $keyed] {
    lassign $item x inst
    set chosen -1
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
      set head_x [lindex [pin_center [lindex $heads $chain]] 0]
      set tail_x [lindex [pin_center [lindex $tails $chain]] 0]
      if {$x >= $head_x && $x <= $tail_x} {
        continue
      }
      if {$chosen < 0 || [lindex $counts $chain] < [lindex $counts $chosen]} {
        set chosen $chain
      }
    }
    if {$chosen < 0} {
      error "scan: [$inst getName] lies between the engine ends of every chain"
    }
    lset counts $chosen [expr {[lindex $counts $chosen] + 1}]
    if {$x < [lindex [pin_center [lindex $heads $chosen]] 0]} {
      lset head_shares $chosen [concat [lindex $head_shares $chosen] [list $inst]]
    } else {
      lset tail_shares $chosen [concat [lindex $tail_shares $chosen] [list $inst]]
    }
  }

  # the top's shares within 5% of their mean; the engine chains are balanced by the engine
  set mean [expr {double([tcl::mathop::+ {*}$counts]) / $::scan_chains}]
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  puts "scan: top shares [join $counts { }], spread $spread"
  if {$spread > max(1, 0.05 * $mean)} {
    error "scan: the top's shares spread by $spread flops, over 5% of [format %.0f $mean]"
  }

  # head: nearest the scan_in pin first, nearest the engine last; the last must drive no
  # block pin, since a block's timing model cannot take one signal on two of its pins
  set chains {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set share [lindex $head_shares $chain]
    if {[llength $share] < 2} {
      error "scan: chain $chain has [llength $share] head flops"
    }
    set start [nearest $share [pin_center [$block findBTerm "scan_in\[$chain\]"]]]
    set share [without $share $start]
    set free {}
    foreach inst $share {
      if {![drives_block $inst]} {
        lappend free $inst
      }
    }
    set last [nearest $free [pin_center [lindex $heads $chain]]]
    if {$last eq ""} {
      error "scan: every head flop of chain $chain drives a block pin"
    }
    set head [concat [list $start] [snake [without $share $last]] [list $last]]

    set share [lindex $tail_shares $chain]
    set tail {}
    if {[llength $share]} {
      set first [nearest $share [pin_center [lindex $tails $chain]]]
      set tail [concat [list $first] [snake [without $share $first]]]
    }
    lappend tail [lindex $ends $chain]

    set segments [lmap inst $head {list [$inst findITerm SI] [$inst findITerm QN]}]
    lappend segments [list [lindex $heads $chain] [lindex $tails $chain]]
    foreach inst $tail {
      lappend segments [list [$inst findITerm SI] [$inst findITerm QN]]
    }
    lappend chains $segments
  }
  return $chains
}
