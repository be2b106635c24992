source flow/common.tcl
source flow/checks.tcl
open_corners $::env(IN)
bar_cells
routing_setup
set block [ord::get_db_block]

# the SRAM clock pins stay on the clock net, where the builder gives each a leaf buffer of its own on
# the register tree; taken off and hung back by hand they came up to 80 ps off the registers, because
# few nets of the tree run free of the clock gates near the SRAM row
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# a tree that must land on another engine's insertion may take one delay cell ahead of its root
if {[info exists clock_root_delay_cell]} {
  set root [lindex [get_pins -of_objects [get_nets [get_full_name [get_ports clk]]] -filter "direction == input"] 0]
  set box [[$block findInst [get_full_name [get_cells -of_objects $root]]] getBBox]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set location [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}]]
  set delay [insert_buffer -buffer_cell $clock_root_delay_cell -load_pins [list $root] -location $location \
    -buffer_name clock_root_delay -net_name clock_root_delay]
  puts "clock tree: [get_full_name $delay] ($clock_root_delay_cell) ahead of the root"
}
set_propagated_clock [all_clocks]

# Where the layout names a reach (clock_far_leaf_reach, um), a leaf buffer of the tree that has a sink
# farther than that from it takes the strongest clock buffer: the placement estimate times such a
# wire well, but routed it is longer and slower, and its registers are clocked the latest
if {[info exists clock_far_leaf_reach]} {
  set strongest [[ord::get_db] findMaster [lindex $clock_buffers end]]
  set resized {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || [$inst getMaster] eq $strongest} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set sink [[$iterm getInst] getBBox]
      set reach [expr {max($reach, abs(([$sink xMin] + [$sink xMax]) / 2 - $x) + abs(([$sink yMin] + [$sink yMax]) / 2 - $y))}]
    }
    if {$reach > [dbu $clock_far_leaf_reach]} {
      lappend resized "[$inst getName] ([[$inst getMaster] getName], [format %.1f [microns $reach]] um)"
      $inst swapMaster $strongest
    }
  }
  puts "clock tree: [llength $resized] leaf buffers reach farther than $clock_far_leaf_reach um and take [$strongest getName]: $resized"
  detailed_placement
}

proc sta_pin {iterm} {
  return [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# rising clock arrival at SS, midway between early and late, as the port budgets take it
proc clock_arrival {iterm} {
  with_output_to_variable text {report_arrival -scene ss -digits 3 [sta_pin $iterm]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock tree: no rising clock at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [expr {($early + $late) / 2}]
}

proc register_arrivals {block} {
  set arrivals {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      set iterm [$inst findITerm CLK]
      if {$iterm ne "NULL"} {
        lappend arrivals [clock_arrival $iterm]
      }
    }
  }
  return $arrivals
}

# each SRAM clock against the registers' mean
estimate_parasitics -placement
set arrivals [register_arrivals $block]
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts "clock tree: registers at [format %.1f $target] ps on average at SS"

# a level whose views must match another engine's is held to that tree's mean and latest register,
# as this step estimates them on both
if {[info exists clock_mean_target]} {
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts "clock tree: registers at [format %.1f $target] ps on average, latest [format %.1f $latest] ps (targets $clock_mean_target and $clock_latest_target)"
  if {abs($target - $clock_mean_target) > $clock_target_tolerance || abs($latest - $clock_latest_target) > $clock_target_tolerance} {
    error "clock tree: registers at [format %.1f $target] ps on average and [format %.1f $latest] ps latest, over $clock_target_tolerance ps from the targets"
  }
}
foreach inst [sram_instances fakeram_*] {
  set iterm [$inst findITerm clk]
  set gap [expr {[clock_arrival $iterm] - $target}]
  puts "clock tree: [$inst getName]/clk on [[$iterm getNet] getName], [format %+.1f $gap] ps from the registers' mean"
  if {abs($gap) > $sram_clock_limit} {
    error "clock tree: [$inst getName] is clocked [format %+.1f $gap] ps from the registers, over $sram_clock_limit"
  }
}

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup at SS; hold at FF, with margin for the flat timing of the top
repair_design_rules
repair_timing -setup -setup_margin $setup_margin

hold_out_address_nets 1
repair_timing -hold -hold_margin $hold_margin
hold_out_address_nets 0

detailed_placement
check_placement -verbose
connect_supplies

# reports after hold repair
estimate_parasitics -placement
source flow/reports.tcl
report_clock_latency -digits 1 > $::env(OUT_DIR)/latency.rpt
report_clock_skew -digits 1 > $::env(OUT_DIR)/skew.rpt
report_clock_skew -hold -digits 1 >> $::env(OUT_DIR)/skew.rpt
check_fanout_tree scan_en $scan_enable_fanout
close_stage $::env(OUT_DB)
