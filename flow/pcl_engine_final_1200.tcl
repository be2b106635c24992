# pcl_engine_final_1200 layout settings: the final revision's engine in the base engine's floorplan,
# with the speed grade's tree and repair
source flow/pcl_engine_1200.tcl

# clock tree
# The final top keeps the grade top's tree, which reads the engines' insertion from the grade
# engine's views, so this engine's registers are clocked as the grade engine's: mean and latest
# register at SS as the clock-tree step estimates them on the grade engine (289.0 and 299.2 ps),
# each within 5 ps. The builder's result moves in steps of 10 to 50 ps with the skew bound. Bound
# to 19 or 20 ps it lands within 4 ps, but with 361 buffers, and its hold repair on the scan paths
# then took the engine to 56.8%, over the 56% allowed; at 21 to 23 ps it is 14 ps early on both.
# Bound to 27 ps (267.0 and 279.1 ps, 292 buffers), a BUFx8 ahead of the root adds 22 ps and
# lands within 3 ps of both.
set clock_max_skew 27
set clock_root_delay_cell BUFx8_ASAP7_75t_L
set clock_mean_target 289.0
set clock_latest_target 299.2
set clock_target_tolerance 5.0
