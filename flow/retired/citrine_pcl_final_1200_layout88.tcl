# settings of the final top at 1.2 GHz that only its release 1.4 layout needs; the build sources
# them no longer, and they run at that release's commit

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
