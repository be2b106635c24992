# pictures of the routed engine from its final DEF
set kit $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x64.lef
read_lef $kit/lef/fakeram_256x128.lef
read_def $build/final/final.def
file mkdir $build/images

# wires and cells
save_image -resolution 0.05 $build/images/routed.png

# signal wires without the supply grid
save_image -resolution 0.05 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/images/routed_signals.png

# the clock nets alone
save_image -resolution 0.05 -display_option {Nets/* false} -display_option {Nets/Clock true} $build/images/clock.png

# the west end at a closer scale: the node columns and their channels
save_image -area {0 0 70 86.4} -resolution 0.02 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/images/routed_west.png
