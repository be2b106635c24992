source flow/common.tcl
source flow/checks.tcl

read_kit SS
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc_strict $::env(SDC)
check_timed $::env(OUT_DIR)/check_setup.txt

# outline from the engines: four a row, two rows around the spine, a column at each end
set engines [sram_instances pcl_engine]
if {[llength $engines] != 8} {
  error "floorplan: expected 8 engines, found [llength $engines]"
}
set engine_width [microns [[[lindex $engines 0] getMaster] getWidth]]
set engine_height [microns [[[lindex $engines 0] getMaster] getHeight]]
set pitch_x [expr {ceil(($engine_width + $engine_channel) / $site_width - 1e-6) * $site_width}]
set width [expr {$west_column + 3 * $pitch_x + $engine_width + $east_column}]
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
  set x [expr {$west_column + $column * $pitch_x}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$height - $engine_height}]] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x 0] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/taps.tcl

# header bus and test inputs on the west edge, results and scan outputs on the east edge
set block [ord::get_db_block]
set west {}
set east {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend east [$bterm getName]
  } else {
    lappend west [$bterm getName]
  }
}
set track [[ord::get_db_tech] findLayer $pin_layer]
set pitch [microns [$track getPitch]]
foreach group [list [lsort -dictionary $west] [lsort -dictionary $east]] edge [list 0 $width] {
  set step [expr {($height - 4.0) / max(1, [llength $group] - 1)}]
  set step [expr {max($pitch, floor($step / $pitch) * $pitch)}]
  set index 0
  foreach name $group {
    place_pin -pin_name $name -layer $pin_layer -location [list $edge [expr {2.0 + $index * $step}]] -force_to_die_boundary
    incr index
  }
}

check_macros
close_stage $::env(OUT_DB)
