# pcl_engine_final_1200 layout settings: the final revision's engine in the base engine's floorplan,
# with the speed grade's tree and repair
source flow/pcl_engine_1200.tcl

# clock tree
# The final top keeps the grade top's tree, which reads the engines' insertion from the grade
# engine's views, so this engine's registers are clocked as the grade engine's: mean and latest
# register at SS within 5 ps of the grade engine's at the sign-off (make checks-final-grade,
# check-engine-insertion). The clock-tree step's estimate from placement follows the sign-off's mean
# but not its latest register, so this level sets no estimate targets. Bound to 27 ps, the builder's
# tree moves as a whole with the delay cell ahead of its root. Leaf buffers that reach farther than
# 38 um take the strongest clock buffer, since the estimate times their routed wires short; with
# them the SLVT BUFx12f puts the mean 4.2 ps before the grade engine's and the latest register
# 0.4 ps after it (run 29).
set clock_max_skew 27
set clock_root_delay_cell BUFx12f_ASAP7_75t_SL
set clock_far_leaf_reach 38
unset -nocomplain clock_mean_target clock_latest_target clock_target_tolerance

# ECO on the routed engine (flow/eco_engine.tcl)
# key_valid's first buffer stands 39 um from its pin, which gives the pin's timing view 11.8 fF and a
# 0.298 ns slew limit, under the slew of the top's key_valid nets at SS; a buffer of its own beside
# the pin takes that wire
set eco_port_buffers {key_valid}
set eco_port_buffer_cell BUFx4_ASAP7_75t_R
# the router reaches the B pin of _14577_ (OR2x2, at 98.55 um on the first row) with M1 over its V0
# (V0.M1.AUX.3), also when it routes the net again in place; two sites west, into the gap beside it,
# its pins are reached otherwise
set eco_move_cells {{_14577_ -2}}
