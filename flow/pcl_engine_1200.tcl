# pcl_engine_1200 layout settings: the base engine's floorplan, grid and tree, repaired for 833.33 ps
source flow/pcl_engine.tcl

# clock tree and repair
# The layout timer adds a delay where two inputs of one gate switch together, which the sign-off
# timer leaves out: on the leaf compare's AO32 and OA332 gates that made the released engine 22 ps
# worse flat than at its sign-off. Repair aims in the layout timer, so its margin holds flat.
set setup_margin 15

# The grade top's tree and its hold repair at the merge registers are balanced to this engine's
# insertion of release 1.4, mean and latest register at SS of 288.0 and 297.9 ps as the clock-tree
# step estimates them. With the base engine's skew bound of 25 ps the engine with the write permit
# came out at 250.7 and 270.3 ps, and the grade top then missed setup by 107 ps at the merge after
# hold repair on the engines' outputs. Bounds of 18, 20 and 22 ps gave a mean of 281.0, 262.6 and
# 289.0 ps; 22 ps lands within 2 ps of both.
set clock_max_skew 22
set clock_mean_target 288.0
set clock_latest_target 297.9
set clock_target_tolerance 5.0
