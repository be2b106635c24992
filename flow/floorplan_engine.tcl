source flow/common.tcl
source flow/checks.tcl

read_kit SS
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc_strict $::env(SDC)
check_timed $::env(OUT_DIR)/check_setup.txt

# outline
set width [expr {$core_sites * $site_width}]
set height [expr {$core_rows * $row_height}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl

proc on_sites {x} {
  return [expr {ceil($x / $::site_width - 1e-6) * $::site_width}]
}

# SRAM row along the north edge, west to east: three node columns, each after its logic
# channel, then the leaf pairs, whose pin edges face each other across the slot's channel
set nodes [sram_instances fakeram_256x64]
set leaves [sram_instances fakeram_256x128]
if {[llength $nodes] != 5 || [llength $leaves] % 2 || ![llength $leaves]} {
  error "floorplan: expected 5 node SRAMs and leaf SRAMs in pairs, found [llength $nodes] and [llength $leaves]"
}
set node_width [microns [[[lindex $nodes 0] getMaster] getWidth]]
set node_height [microns [[[lindex $nodes 0] getMaster] getHeight]]
set leaf_width [microns [[[lindex $leaves 0] getMaster] getWidth]]
set leaf_height [microns [[[lindex $leaves 0] getMaster] getHeight]]

# neighbouring SRAMs keep apart by the wide-metal spacing of their M4 obstructions and supply
# stripes; a stacked pair also leaves its edge pins room, by whole M4 pitches so pins stay on track
set columns [list [lrange $nodes 0 1] [lrange $nodes 2 3] [lrange $nodes 4 4]]
set x 0.0
foreach column $columns channel $node_channels {
  set x [on_sites [expr {$x + $channel}]]
  set y [expr {$height - [llength $column] * $node_height - ([llength $column] - 1) * $stack_gap}]
  foreach inst $column {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    set y [expr {$y + $node_height + $stack_gap}]
  }
  set x [expr {$x + $node_width}]
}

# the leaf channels share what the node columns leave
set x [on_sites [expr {$x + $macro_gap}]]
set leaf_pitch [on_sites $leaf_width]
set back_gap [on_sites [expr {$leaf_pitch - $leaf_width + $macro_gap}]]
set pairs [expr {[llength $leaves] / 2}]
set leaf_channel [expr {($width - $x - [llength $leaves] * $leaf_pitch - ($pairs - 1) * $back_gap) / $pairs}]
set leaf_channel [expr {floor($leaf_channel / $site_width) * $site_width}]
set y [expr {$height - $leaf_height}]
foreach {west east} $leaves {
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
  set x [expr {$x + $leaf_pitch + $leaf_channel}]
  place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0 -exact
  set x [expr {$x + $leaf_pitch + $back_gap}]
}
set x [expr {$x - $back_gap}]
if {$x > $width + 1e-6} {
  error "floorplan: the SRAM row ends at $x, past the core edge at $width"
}
puts "floorplan: leaf channels [format %.3f $leaf_channel] um, row ends [format %.3f [expr {$width - $x}]] um short of the east edge"
foreach inst [concat $nodes $leaves] {
  $inst setPlacementStatus FIRM
}

# the mouth of each leaf channel, where its wires turn into the band along the south edge, is
# filled only partly, so that the turns find tracks
set leaf_bottom [expr {$height - $leaf_height}]
foreach {west east} $leaves {
  set x0 [expr {[microns [[$west getBBox] xMax]] - $mouth_reach}]
  set x1 [expr {[microns [[$east getBBox] xMin]] + $mouth_reach}]
  set mouth [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] 0 [dbu $x1] [dbu [expr {$leaf_bottom + $mouth_depth}]]]
  $mouth setMaxDensity $mouth_density
  $mouth setSoft
}

# the leaf channels above their mouths are held near the density they route at, so that node logic
# pushed out of the node channels spreads under level 5 rather than into the leaf channels
foreach {west east} $leaves {
  set x0 [microns [[$west getBBox] xMax]]
  set x1 [microns [[$east getBBox] xMin]]
  set body [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu [expr {$leaf_bottom + $mouth_depth}]] [dbu $x1] [dbu $height]]
  $body setMaxDensity $channel_density
  $body setSoft
}

# rows around the SRAMs, then taps
cut_rows -halo_width_x $macro_halo -halo_width_y $row_height
source flow/taps.tcl

# pins on the south edge, inputs from the west end and outputs toward the east end
set block [ord::get_db_block]
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend outputs [$bterm getName]
  } else {
    lappend inputs [$bterm getName]
  }
}
set inputs [lsort -dictionary $inputs]
set outputs [lsort -dictionary $outputs]
set track [[ord::get_db_tech] findLayer $pin_layer]
set pitch [microns [$track getPitch]]
foreach group [list $inputs $outputs] span [list $input_span $output_span] {
  lassign $span first last
  set start [expr {$first * $width}]
  set step [expr {($last - $first) * $width / max(1, [llength $group] - 1)}]
  set step [expr {max($pitch, floor($step / $pitch) * $pitch)}]
  set index 0
  foreach name $group {
    set location [expr {0.012 + round(($start + $index * $step) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $location 0] -force_to_die_boundary
    incr index
  }
}

check_macros
close_stage $::env(OUT_DB)
