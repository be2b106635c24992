# pcl_engine layout settings, by stage

# floorplan
# 320 rows of 0.27 um by 5175 sites of 0.054 um (279.45 x 86.40 um); the height is a multiple of
# both the row and the M4 track pitch, so that SRAMs flush with the north edge keep their pins on track
set core_rows 320
set core_sites 5175
set row_height 0.27
set site_width 0.054
set node_channels {3.240 2.970 2.700}
set macro_halo 0.540
set macro_gap 0.072
set stack_gap 0.288
set mouth_reach 4.0
set mouth_depth 4.0
set mouth_density 50
set channel_density 70
set steering_blockages 1
set macro_lefs [list $kit/lef/fakeram_256x64.lef $kit/lef/fakeram_256x128.lef]
proc macro_libs {corner} {
  return [list $::kit/lib/NLDM/fakeram_256x64.lib $::kit/lib/NLDM/fakeram_256x128.lib]
}
set pin_layer M5
set input_span {0.02 0.60}
set output_span {0.72 0.98}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_pitch 25.0

# grid
set grid_top_layer M6
set rail_width 0.018
# The M5 pitch is five pitches of the input pins (1.056 um), so that the VSS straps keep 0.288 um
# clear of them and reach the bottom rail. A strap within 0.216 um of a pin stops at the lowest M6
# strap instead, and at 5.40 um the straps drifted across the pins, which left the bottom VSS rail
# without vias over runs of 27 um.
set strap_m5 {0.216 5.28 3.180}
set strap_m6 {0.416 5.40 0.513}

# routing
set signal_layers M1-M6
set clock_layers M4-M6
set route_adjustment 0.2
set route_iterations 64
# The engine's own wires keep this far off the south edge on M4 to M6, except in each pin's M5
# column. Wires along the edge sat beside the pins in the abstract and left pins the top could not reach.
set edge_keepout 0.30
set pin_column_margin 0.084
# M4 room for a pin under a supply strap, whose wire must turn onto M4 at the edge
set strap_pin_window 0.240

# fill
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# scan
set scan_chains 8
set scan_blocks {}

# placement
set place_density 0.62

# clock tree and repair
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 25
set sram_clock_limit 40.0
set setup_margin 10
set hold_margin 10
set scan_enable_fanout 96
# percent, for the extracted wires of the scan enable tree, which came out up to 5% slower than estimated
set slew_margin 10

# targets held by the floorplan check on the routed engine; the final revision adds about 8% cells
# in the same outline, so the base may not route above 56 / 1.08 = 51.85%
set utilization_target 51.0
set utilization_tolerance 1.5
set utilization_limit 56.0
set utilization_growth 8.0
