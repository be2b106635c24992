# pcl_engine_final_1200 layout settings: the final revision's engine in the base engine's floorplan,
# with the speed grade's tree and repair
source flow/pcl_engine_1200.tcl

# clock tree
# The final top keeps the grade top's tree, which reads the engines' insertion from the grade
# engine's views, so this engine's registers are clocked as the grade engine's: mean and latest
# register at SS as the clock-tree step estimates them on the grade engine (288.0 and 297.9 ps),
# each within 5 ps. With the grade engine's skew bound of 25 ps its tree came out 28 ps earlier on
# the mean, with one to two buffer levels fewer than the grade engine's, and buffers ahead of its
# root moved it in steps of 16 to 22 ps; bound to 20 ps, the builder adds the levels and lands
# within 3 ps of both.
set clock_max_skew 20
set clock_mean_target 288.0
set clock_latest_target 297.9
set clock_target_tolerance 5.0
