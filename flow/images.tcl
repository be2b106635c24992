# pictures of a placed DEF; the congestion map comes from openroad's own global route of that DEF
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
read_def $build/place/placed.def
file mkdir $build/images

# cells, macros and pins over the grid
save_image -resolution 0.05 $build/images/placed.png

# cells and macros alone
save_image -resolution 0.05 -display_option {Layers/* false} -display_option {Nets/* false} $build/images/cells.png

if {$::env(DESIGN) eq "pcl_engine"} {
  source $kit/openRoad/make_tracks.tcl
  set_routing_layers -signal $signal_layers
  global_route -allow_congestion
  save_image -resolution 0.05 -display_option {Nets/* false} -display_option {{Heat Maps/Routing Congestion} true} $build/images/congestion.png
}
