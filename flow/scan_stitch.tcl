source flow/common.tcl
source flow/checks.tcl
open_stage $::env(IN)

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc net_of_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# the net that an output pin drives, made if the pin is open
proc driven_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "scan_net_[incr ::scan_nets]"]
    $iterm connect $net
  }
  return $net
}

# hands an input pin over to the chain, dropping what drove it before
proc take_input {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    drop_if_idle $old
  }
  # a block's scan input gets a net of its own, since its timing model cannot share one with a data pin
  if {[[[$iterm getInst] getMaster] isBlock] && [llength [$net getITerms]] > 1} {
    set inst [odb::dbInst_create [ord::get_db_block] $::buffer "scan_in_buffer_[incr ::scan_buffers]"]
    [$inst findITerm A] connect $net
    set net [new_net "scan_net_[incr ::scan_nets]"]
    [$inst findITerm Y] connect $net
    set box [[$iterm getInst] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
  }
  $iterm connect $net
}

# a net left with no reader goes, with a tie cell that only drove it
proc drop_if_idle {net} {
  set readers 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr readers
    }
  }
  if {$readers || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm $drivers {
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return
    }
  }
  foreach iterm $drivers {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# the port's net gets a buffer from the chain's last output, in place of its tie cell
proc end_chain {port net} {
  set port_net [net_of_port $port]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
  }
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer "scan_out_buffer_[incr ::scan_buffers]"]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $port_net
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops in groups by x, each walked up and down in narrow columns
proc order_flops {flops groups} {
  set keyed {}
  foreach inst $flops {
    lassign [flop_center $inst] x y
    lappend keyed [list $x $y $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set total [llength $keyed]
  set result {}
  set column [dbu 5.0]
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * $total / $groups}]
    set last [expr {($group + 1) * $total / $groups - 1}]
    set members {}
    foreach item [lrange $keyed $first $last] {
      lassign $item x y inst
      set band [expr {$x / $column}]
      set height [expr {$band % 2 ? -$y : $y}]
      lappend members [list $band $height $inst]
    }
    set members [lsort -integer -index 1 $members]
    set members [lsort -integer -index 0 $members]
    lappend result [lmap item $members {lindex $item 2}]
  }
  return $result
}

set ::scan_nets 0
set ::scan_buffers 0
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# each chain is a list of segments, a segment being {input_iterm output_iterm}
set chains {}
if {$scan_blocks eq ""} {
  foreach group [order_flops $flops $scan_chains] {
    lappend chains [lmap inst $group {list [$inst findITerm SI] [$inst findITerm QN]}]
  }
} else {
  source flow/scan_order_top.tcl
  set chains [top_chains $flops]
}

set report [open $::env(OUT_DIR)/chains.txt w]
set chain 0
foreach segments $chains {
  set net [net_of_port "scan_in\[$chain\]"]
  foreach segment $segments {
    lassign $segment input output
    if {$input eq "NULL" || $output eq "NULL"} {
      error "scan: chain $chain meets a segment without scan pins"
    }
    take_input $input $net
    set net [driven_net $output]
    puts $report "$chain [[$input getInst] getName] [[$input getMTerm] getName] [[$output getMTerm] getName]"
  }
  end_chain "scan_out\[$chain\]" $net
  incr chain
}
close $report

set lengths {}
foreach segments $chains {
  lappend lengths [llength $segments]
}
puts "scan: [llength $chains] chains of [join $lengths { }] segments"
connect_supplies
check_timed $::env(OUT_DIR)/check_setup.txt
write_verilog $::env(OUT_DIR)/stitched.v
close_stage $::env(OUT_DB)
