# picture of the final top's die; scripts/eco_picture.py draws where the ECO's cells sit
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
read_def $build/final/final.def
file mkdir $build/images
save_image -resolution 0.6 $build/images/final.png

