# pictures of one of the top's DEFs, named by IMAGE_DEF (place/placed or final/final)
set kit $::env(PLATFORM_DIR)
source $::env(FLOW_SETTINGS)
set build $::env(BUILD_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $build/$::env(IMAGE_DEF).def
file mkdir $build/images
set name [file tail $::env(IMAGE_DEF)]
# um a pixel of the whole die; the close-ups are drawn finer by the same ratio as before
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.17}]
set scale [expr {$resolution / 0.17}]

# the whole die, then cells and macros alone
save_image -resolution $resolution $build/images/$name.png
save_image -resolution $resolution -display_option {Layers/* false} -display_option {Nets/* false} $build/images/${name}_cells.png

# the middle of the spine up close, where clk and rst_n enter
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set middle_x [expr {[$die xMax] / 2.0 / $units}]
set middle_y [expr {[$die yMax] / 2.0 / $units}]
save_image -area [list [expr {$middle_x - 60}] [expr {$middle_y - 20}] [expr {$middle_x + 60}] [expr {$middle_y + 20}]] \
  -resolution [expr {0.02 * $scale}] $build/images/${name}_middle.png

# congestion of the placed top, from openroad's own global route with the flow's layer reserve,
# over the whole die and at the spine's west end, where the key builder meets the broadcast
if {$name eq "placed"} {
  source $kit/openRoad/make_tracks.tcl
  set_routing_layers -signal $signal_layers
  set_global_routing_layer_adjustment M2-M7 $route_adjustment
  global_route -allow_congestion
  gui::set_heatmap Routing rebuild
  set heat [list -display_option {Nets/* false} -display_option {{Heat Maps/Routing Congestion} true}]
  save_image -resolution $resolution {*}$heat $build/images/congestion.png
  save_image -area [list 0 [expr {$middle_y - 20}] 400 [expr {$middle_y + 20}]] -resolution [expr {0.05 * $scale}] {*}$heat \
    $build/images/congestion_west.png
}
