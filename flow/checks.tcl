# checks that stop a stage

# every SDC query must match something; the queries are wrapped while the constraints are read
proc read_sdc_strict {file} {
  set ::unmatched {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::strict_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::strict_COMMAND {*}$args]
      if {![llength $found]} {
        lappend ::unmatched "COMMAND $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::strict_$command ::$command
  }
  if {$failed} {
    error "constraints: $file: $message"
  }
  if {[llength $::unmatched]} {
    error "constraints: $file: queries that match nothing: [join $::unmatched {; }]"
  }
}

# no endpoint may go untimed, and no register clock pin unclocked
proc check_timed {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks > $report
  set handle [open $report]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    error "constraints: check_setup is not clean, see $report"
  }
}

# macros placed, inside the core, on the site grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [dbu $::site_width]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macros: $name is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site} {
      error "macros: $name is off the site grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macros: $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "macros: [llength $boxes] placed legally"
}

# every supply pin of every instance on a supply net that has wires
proc check_supplies {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && ![llength [$net getSWires]]} {
      error "supplies: [$net getName] has no grid"
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        error "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $type] net"
      }
      incr count
    }
  }
  puts "supplies: $count supply pins connected"
}

# a port net of many loads must reach them through a tree of buffers, no net of which drives more than the limit
proc check_fanout_tree {port limit} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set nets [list $net]
  set largest 0
  set ends 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      } else {
        incr ends
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  if {$largest > $limit} {
    error "fanout: a net of the $port tree drives $largest loads, over $limit"
  }
  puts "fanout: $port reaches $ends loads through a tree, at most $largest on a net"
}
