source flow/common.tcl
source flow/checks.tcl
source flow/checks_top.tcl

read_kit SS
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Synthesis maps the first synchronizer's test bypass to an OA222 with a consensus term on rst_n,
# through which rst_n still reaches the synchronous resets with test_mode held low. The term's pins
# go to test_mode and its complement, which leaves the bypass's function as it was.
set block [ord::get_db_block]
set test_mode [$block findNet test_mode]
foreach name $bypass_nets {
  set driver [driver_of [$block findNet $name]]
  set pins {}
  foreach pin {A1 A2 B1 B2 C1 C2} {
    set iterm [expr {$driver eq "NULL" ? "NULL" : [$driver findITerm $pin]}]
    dict set pins $pin [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }
  set inverter [driver_of [dict get $pins A1]]
  if {![string match OA222* [[$driver getMaster] getName]] || [[dict get $pins A2] getName] ne $reset_net
      || [[dict get $pins C1] getName] ne $reset_net || [dict get $pins B1] ne $test_mode
      || [dict get $pins C2] ne [dict get $pins B2] || $inverter eq "NULL"
      || [[$inverter findITerm A] getNet] ne $test_mode} {
    error "floorplan: the bypass driving $name is not the OA222 form with a consensus term on $reset_net"
  }
  [$driver findITerm C1] connect $test_mode
  [$driver findITerm C2] connect [dict get $pins A1]
  puts "floorplan: consensus term of [$driver getName] taken off $reset_net"
}

read_sdc_strict $::env(SDC)
check_timed $::env(OUT_DIR)/check_setup.txt

# outline from the engines: four a row, two rows around the spine, a column at each end
set engines [sram_instances pcl_engine]
if {[llength $engines] != 8} {
  error "floorplan: expected 8 engines, found [llength $engines]"
}
set engine_width [microns [[[lindex $engines 0] getMaster] getWidth]]
set engine_height [microns [[[lindex $engines 0] getMaster] getHeight]]
set pitch_x [expr {ceil(($engine_width + $engine_channel) / $macro_grid - 1e-6) * $macro_grid}]
set engine_x [expr {ceil($west_column / $macro_grid - 1e-6) * $macro_grid}]
set width [expr {$engine_x + 3 * $pitch_x + $engine_width + $east_column}]
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set height [expr {2 * $engine_height + $spine}]
set height [expr {ceil($height / 2.16 - 1e-6) * 2.16}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl

# engines 0 to 3 in the north row as drawn, 4 to 7 in the south row mirrored about x,
# so that every port edge faces the spine
foreach inst $engines {
  if {![regexp {(\d+)$} [$inst getName] -> index]} {
    error "floorplan: no engine number in [$inst getName]"
  }
  set column [expr {$index % 4}]
  set x [expr {$engine_x + $column * $pitch_x}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$height - $engine_height}]] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x 0] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# no top V4 inside an engine. The abstract carries no cuts, and eight engine pins are reached
# from inside by a V4 within the pin, which a top V4 on the same pin broke V4 spacing against.
# The top's wires reach the M5 pins on M5, or from M6 where a pin is off the M5 tracks.
set tech [ord::get_db_tech]
foreach inst $engines {
  set box [$inst getBBox]
  foreach layer $engine_via_blocks {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# nor any top wire on M1 to M5 inside an engine but in the band along its port edge, which the
# engine keeps clear for the top. The abstract leaves gaps among the engine's own wires near its
# other edges, and the base top routed the header escape through them beside the narrow west
# column; the final engine's wires lie elsewhere, so the ECO on the base layout had to move them.
set band [dbu $engine_port_band]
foreach inst $engines {
  set box [$inst getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {[$inst getOrient] eq "R0"} {
    incr y0 $band
  } else {
    incr y1 -$band
  }
  foreach layer $engine_route_blocks {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $y0 [$box xMax] $y1
  }
}

# the channels between neighbouring engines stay plain: their row pieces are taken out, so that
# neither placement nor the clock tree can put a cell there (the tree step moves its buffers out)
set cut 0
set channels [engine_channels]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbRow_destroy $row
      incr cut
      break
    }
  }
}
if {!$cut} {
  error "floorplan: no row piece lies in a channel between engines"
}
puts "floorplan: $cut row pieces taken out of [llength $channels] channels"
source flow/taps.tcl

# regions hold their units' registers; logic follows them, and other cells may join
proc unit_region {name x0 y0 x1 y1 units} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach unit $units {
      if {[string match $unit* [$inst getName]]} {
        $group addInst $inst
        incr count
      }
    }
  }
  if {!$count} {
    error "floorplan: no cell of $units for the region $name"
  }
  puts "floorplan: $count cells in $name"
}

set middle_x [expr {$engine_x + 1.5 * $pitch_x + $engine_width / 2}]
set spine_y1 [expr {$height - $engine_height}]
unit_region reset_middle [expr {$middle_x - $middle_reach}] [expr {$spine_y1 - $middle_reach}] [expr {$middle_x + $middle_reach}] $spine_y1 $middle_units
unit_region east_column [expr {$width - $east_column}] 0 $width $height $east_units

# header bus and test inputs on the west edge, results and scan outputs on the east edge; the
# control, tag and test pins sit in the middle of the west edge at the spine, with the header
# data on either side
set block [ord::get_db_block]
set west {}
set east {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk rst_n}} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend east [$bterm getName]
  } else {
    lappend west [$bterm getName]
  }
}
set data [lsort -dictionary [lsearch -all -inline $west hdr_data*]]
set half [expr {[llength $data] / 2}]
set west [concat [lrange $data 0 $half-1] [lsort -dictionary [lsearch -all -inline -not $west hdr_data*]] [lrange $data $half end]]
set track [[ord::get_db_tech] findLayer $pin_layer]
set pitch [microns [$track getPitch]]
set step [expr {($height - 4.0) / max(1, [llength $west] - 1)}]
set step [expr {max($pitch, floor($step / $pitch) * $pitch)}]
set index 0
foreach name $west {
  place_pin -pin_name $name -layer $pin_layer -location [list 0 [expr {2.0 + $index * $step}]] -force_to_die_boundary
  incr index
}

# the outputs stand together across the spine's end, so that the east column's registers reach
# them on short wires
set east [lsort -dictionary $east]
set step [expr {round($east_pin_step / $pitch) * $pitch}]
set start [expr {round(($height - ([llength $east] - 1) * $step) / 2 / $pitch) * $pitch}]
set index 0
foreach name $east {
  place_pin -pin_name $name -layer $pin_layer -location [list $width [expr {$start + $index * $step}]] -force_to_die_boundary
  incr index
}

# clk and rst_n enter from the north through the channel between the middle engines, and the
# first synchronizer stands at the channel's mouth, so that the clock tree, the ingress valid's
# reset and the second synchronizer's clear reach both ends of the spine alike
foreach name {clk rst_n} offset {0 1.0} {
  place_pin -pin_name $name -layer $middle_pin_layer -location [list [expr {$middle_x + $offset}] $height] -force_to_die_boundary
}

check_macros
close_stage $::env(OUT_DB)
