proc engine_pins {name {indices {}}} {
  set pins {}
  set engines [sram_instances pcl_engine]
  if {[llength $indices]} {
    set engines {}
    foreach index $indices {
      set inst [[ord::get_db_block] findInst u_engine_$index]
      if {$inst eq "NULL"} {
        error "top: no engine u_engine_$index"
      }
      lappend engines $inst
    }
  }
  foreach inst $engines {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
      error "top: [$inst getName] has no pin $name"
    }
    lappend pins $iterm
  }
  return $pins
}

# the channels between neighbouring engines of a row, as {x0 y0 x1 y1} in database units
proc engine_channels {} {
  set rows {}
  foreach inst [sram_instances pcl_engine] {
    set box [$inst getBBox]
    dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
  }
  set channels {}
  dict for {span members} $rows {
    set members [lsort -integer -index 0 $members]
    foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
      lappend channels [list [lindex $left 1] [lindex $span 0] [lindex $right 0] [lindex $span 1]]
    }
  }
  return $channels
}

# cells that a step left in a channel go to its mouth on the spine, for the legalizer to place
proc clear_channels {} {
  set block [ord::get_db_block]
  set spine_y0 [dbu 0]
  set spine_y1 [[$block getDieArea] yMax]
  foreach inst [sram_instances pcl_engine] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set spine_y0 [expr {max($spine_y0, [$box yMax])}]
    } else {
      set spine_y1 [expr {min($spine_y1, [$box yMin])}]
    }
  }
  set moved {}
  set channels [engine_channels]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        set y [expr {$y0 >= $spine_y1 ? $spine_y1 - [$box getDY] - [dbu 1.0] : $spine_y0 + [dbu 1.0]}]
        $inst setLocation [$box xMin] $y
        lappend moved [$inst getName]
        break
      }
    }
  }
  puts "top: [llength $moved] cells moved out of the channels: [lrange $moved 0 9]"
  return $moved
}

# a register and the buffers and inverters behind it
proc register_tree {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "top: no register $name"
  }
  set cells [list $inst]
  set nets [list [[$inst getFirstOutput] getNet]]
  set tree $nets
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        lappend cells $load
        lappend nets [[$load getFirstOutput] getNet]
        lappend tree [[$load getFirstOutput] getNet]
      }
    }
  }
  return [list $cells $tree]
}

# a register that feeds far pins is moved to their middle with the buffers and inverters behind it,
# and legalized later
proc central_register {name pins} {
  lassign [register_tree $name] moved nets
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  foreach inst $moved {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "top: $name and [expr {[llength $moved] - 1}] cells behind it moved to [format %.1f [microns $x]] [format %.1f [microns $y]]"
}

# a register of many loads must reach them through a tree of buffers, no net of which drives more than the limit
proc check_register_tree {name limit} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "fanout: no register $name"
  }
  set nets [list [[$inst getFirstOutput] getNet]]
  set largest 0
  set ends 0
  set buffers 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        lappend nets [[$load getFirstOutput] getNet]
        incr buffers
      } else {
        incr ends
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  if {$largest > $limit} {
    error "fanout: a net of the $name tree drives $largest loads, over $limit"
  }
  puts "fanout: $name reaches $ends loads through $buffers buffers and inverters, at most $largest on a net"
}

# every chain ends on a flop of the east column, or east of scan_end_x (um) where the layout sets it,
# found back from its scan_out port through buffers
proc check_chain_ends {chains} {
  set block [ord::get_db_block]
  set east_edge [expr {[[$block getDieArea] xMax] - [dbu $::east_column]}]
  if {[info exists ::scan_end_x]} {
    set east_edge [dbu $::scan_end_x]
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set inst [driver_of $net]
    while {$inst ne "NULL" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set inst [driver_of [[$inst findITerm A] getNet]]
    }
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
      error "scan: scan_out\[$chain\] is not driven by a scan flop"
    }
    set x [[$inst getBBox] xMin]
    if {$x < $east_edge} {
      error "scan: chain $chain ends on [$inst getName] at x [format %.1f [microns $x]], west of [format %.1f [microns $east_edge]] um"
    }
  }
  puts "scan: $chains chains end east of [format %.1f [microns $east_edge]] um"
}


# the congestion report counts usage against the capacity less the router's reserve; a gcell edge
# whose usage passes the whole capacity is an overflow that detailed routing cannot mend
proc check_overflow {report adjustment} {
  if {![file exists $report]} {
    puts "route: no gcell edge over its reduced capacity"
    return
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set edges 0
  set over 0
  # the reported capacity is the whole track count less the reserve, rounded down, so the whole
  # count is the least whole number that rounds to it
  foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
    incr edges
    if {$usage > ceil($capacity / (1.0 - $adjustment) - 1e-6)} {
      incr over
    }
  }
  if {!$edges} {
    error "route: $report names no gcell edge"
  }
  if {$over} {
    error "route: $over gcell edges overflow their whole capacity, see $report"
  }
  puts "route: $edges gcell edges over the reduced capacity, none over the whole"
}

proc violation_count {report} {
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# The router can leave a few violations at an engine pin that it reached by a via into the engine's
# obstruction. The nets named in the report lose their wires and are routed again around the wires
# that stay.
proc reroute_violations {report rounds args} {
  set block [ord::get_db_block]
  set left [violation_count $report]
  for {set round 1} {$round <= $rounds && $left} {incr round} {
    set handle [open $report]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
    close $handle
    set nets 0
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr nets
      }
    }
    if {!$nets} {
      break
    }
    detailed_route {*}$args
    detailed_route -check_only -output_drc $report
    set left [violation_count $report]
    puts "route: reroute $round of $nets nets leaves $left violations"
  }
  return $left
}

# Where the layout says so, the top's repairs leave out the buffers against crosstalk on
# nets into and over the engines, which no limit of the sign-off asks for. At the speed grade they put
# about 9,500 buffers on 8,500 nets of the spine at the global route alone, where the setup repair
# then starts 500 to 650 ps short.
proc top_repair_settings {} {
  if {[info exists ::top_noise_cures]} {
    repair_noise_cures $::top_noise_cures
  }
}
