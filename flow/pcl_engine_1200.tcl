# pcl_engine_1200 layout settings: the base engine's floorplan, grid and tree, repaired for 833.33 ps
source flow/pcl_engine.tcl

# clock tree and repair
# The layout timer adds a delay where two inputs of one gate switch together, which the sign-off
# timer leaves out: on the leaf compare's AO32 and OA332 gates that made the released engine 22 ps
# worse flat than at its sign-off. Repair aims in the layout timer, so its margin holds flat.
set setup_margin 15
