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
# Bound to 27 ps, one buffer ahead of the root moves the whole tree. With the outputs held to 520 ps
# (constraints) a BUFx8 there put the registers at 298.0 and 312.0 ps and a BUFx16f at 293.4 and
# 307.4 ps; a BUFx12f puts them at 288.3 and 302.4 ps, within 4 ps of both (run 28).
set clock_max_skew 27
set clock_root_delay_cell BUFx12f_ASAP7_75t_L
set clock_mean_target 289.0
set clock_latest_target 299.2
set clock_target_tolerance 5.0
