# citrine_pcl_final_1200 layout settings: the speed grade's top, whose routed layout takes the
# final revision's decoder change as a functional ECO
source flow/citrine_pcl_1200.tcl

