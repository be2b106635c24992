# citrine_pcl_final_1200 layout settings: the speed grade's top, whose routed layout takes the
# final revision's decoder change as a functional ECO
source flow/citrine_pcl_1200.tcl

# functional ECO
# The grade's header registers stand at the spine's west end, 450 um from the decoder's registers.
# Cones that read the registers there missed by 676 ps on layout 88; the base decoder reads the
# repeated copies of the header bits at x = 240 to 300 um, and so do the new cones.
set eco_source_taps 1
# The header registers launch about 80 ps after the decoder's registers capture, and the new cones
# still missed by 70 ps on routed wires. The nine changed registers take their clock four buffers
# late (about 110 ps at SS); their outputs keep over 200 ps, their inputs' hold over 30 ps.
set eco_capture_delay {BUFx4_ASAP7_75t_R 4}
