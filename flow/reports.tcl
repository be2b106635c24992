# timing and area of a placed stage, into OUT_DIR
set out $::env(OUT_DIR)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out/hold.rpt

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram_256x64 [[$inst getMaster] getName]]} {
    lappend srams [$inst getName]
  }
}
if {[llength $srams]} {
  set reads {}
  set addresses {}
  set address_kinds {}
  foreach name [lsort -dictionary $srams] {
    lappend reads {*}[get_pins -quiet [string map {[ \\[ ] \\]} $name]/rd_out*]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pins [get_pins -quiet [string map {[ \\[ ] \\]} [$inst getName]]/addr_in*]
      if {[llength $pins]} {
        lappend addresses {*}$pins
        dict lappend address_kinds [[$inst getMaster] getName] {*}$pins
      }
    }
  }
  report_checks -from $reads -path_delay max -group_path_count 5 -digits 1 > $out/child_read.rpt
  report_checks -to $addresses -path_delay max -group_path_count 5 -digits 1 > $out/child_address.rpt
  report_checks -to $addresses -path_delay min -group_path_count 5 -digits 1 > $out/address_hold.rpt

  # worst address slacks by SRAM kind; the child step's max delay already keeps its reserve out
  set address_slacks {}
  dict for {kind pins} $address_kinds {
    foreach side {max min} {
      set worst inf
      foreach pin $pins {
        set worst [expr {min($worst, [get_property $pin slack_$side])}]
      }
      dict set address_slacks $kind,$side $worst
    }
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  # fill and decap count as free area
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set summary [open $out/summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "cells %d" $cells]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
puts $summary [format "utilization_pct %.1f" $utilization]
if {[info exists address_slacks]} {
  dict for {key slack} $address_slacks {
    lassign [split $key ,] kind side
    puts $summary [format "address_%s_%s_slack_ps %.1f" [expr {$side eq "max" ? "setup" : "hold"}] $kind $slack]
  }
}
close $summary
puts "summary: [string map {\n {, }} [string trim [exec cat $out/summary.txt]]]"
