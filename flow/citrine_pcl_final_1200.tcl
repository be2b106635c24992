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
# Flat in this top the final engine's registers stand 2.8 ps before the grade engine's on the mean
# and 6.5 ps before them on the latest register, over the 5 ps that the frozen tree allows. Smaller
# leaf buffers clock six engines 3.1 to 4.0 ps later. Engines 3 and 7 share a leaf and stand only
# 2.1 and 5.8 ps early; the next size down would clock them 6.9 ps later, so theirs stays.
set eco_resized_cells {
  clkbuf_leaf_0_clk BUFx8_ASAP7_75t_L
  clkbuf_leaf_1_clk BUFx8_ASAP7_75t_L
  clkbuf_leaf_2_clk BUFx10_ASAP7_75t_L
  clkbuf_leaf_3_clk BUFx10_ASAP7_75t_L
  clkbuf_leaf_5_clk BUFx10_ASAP7_75t_L
  clkbuf_leaf_6_clk BUFx10_ASAP7_75t_L
}
