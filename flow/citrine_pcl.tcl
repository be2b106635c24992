# citrine_pcl layout settings, by stage

# floorplan
# two rows of four engines around a spine, a west column for ingress and key building, an east
# column for the final merge; the height is a multiple of both the row and the M4 track pitch
set engine_lef $::env(BUILD_ROOT)/pcl_engine/views/pcl_engine.lef
set engine_pattern u_engine_*
set engine_channel 5.400
set west_column 40.014
set east_column 20.034
set spine 27.000
set row_height 0.27
set site_width 0.054
set macro_halo 1.080
set macro_lefs [list $kit/lef/fakeram_256x64.lef $kit/lef/fakeram_256x128.lef $engine_lef]
proc macro_libs {corner} {
  return [list $::kit/lib/NLDM/fakeram_256x64.lib $::kit/lib/NLDM/fakeram_256x128.lib \
    $::env(BUILD_ROOT)/pcl_engine/views/pcl_engine_[string tolower $corner].lib]
}
set pin_layer M4

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_pitch 25.0

# grid
set grid_top_layer M9
set rail_width 0.018
set strap_m5 {0.216 5.40 0.300}
set strap_m6 {0.416 5.40 0.513}
set strap_m7 {0.544 10.80 2.000}
set mesh_pitch 50.0
set mesh_width 1.600
set mesh_offset 12.5

# routing
set signal_layers M1-M7
set clock_layers M4-M7

# scan
set scan_chains 16
set scan_blocks u_engine_%d

# placement
set place_density 0.50
