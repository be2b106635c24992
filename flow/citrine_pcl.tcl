# citrine_pcl layout settings, by stage

# floorplan
# two rows of four engines around a spine, a west column for the header pins' escape and an east
# column for the result registers; the height is a multiple of both the row and the M4 track pitch.
# The spine is sized by its worst cut's routing, the columns by pin escape, cells and halo.
set engine_lef $::env(BUILD_ROOT)/pcl_engine/views/pcl_engine.lef
set engine_pattern u_engine_*
set engine_channel 5.400
set west_column 4.752
set east_column 2.56
set spine 21.6
set row_height 0.27
set site_width 0.054
set macro_halo 1.080
set engine_via_blocks {V4}
set engine_route_blocks {M1 M2 M3 M4 M5}
set engine_port_band 0.30
# engines stand on a common multiple of the site width and the M5 track pitch, so that
# their M5 pins land on the top's tracks
set macro_grid 0.432
set bypass_nets {u_reset_sync.rst_sync_n}
set middle_units {u_reset_sync.}
set middle_reach 10.0
set east_units {u_egress.res_ u_reset_sync_result.}
set macro_lefs [list $kit/lef/fakeram_256x64.lef $kit/lef/fakeram_256x128.lef $engine_lef]
proc macro_libs {corner} {
  return [list $::kit/lib/NLDM/fakeram_256x64.lib $::kit/lib/NLDM/fakeram_256x128.lib \
    $::env(BUILD_ROOT)/pcl_engine/views/pcl_engine_[string tolower $corner].lib]
}
set pin_layer M4
set east_pin_step 0.576
set middle_pin_layer M5

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_pitch 25.0

# grid
set grid_top_layer M9
set rail_width 0.018
set strap_m5 {0.216 5.40 0.300}
set strap_m6 {0.416 5.40 0.513}
set strap_m7 {0.544 10.80 2.000}
set strap_m7_engine {0.544 2.70 0.500}
# M8 and M9: straps of 1.6 um (the deck's widest is 2 um) every 5.4 um a rail, 1.1 um apart
# (spacing of wide M8 and M9 is 1 um), so that each 16 um bump pad covers three straps of its
# rail; a mesh of one strap every 50 um a rail dropped 22% at the engines' 1.1 W
set mesh_pitch 5.4
set mesh_width 1.600
set mesh_offset 1.0

# routing
# the top's long spine nets are taken to run on M4 and above when placement estimates them
set signal_layers M1-M7
set clock_layers M4-M7
set signal_estimate_layer M4
set long_net_layers M6-M7
set route_adjustment 0.2
set route_iterations 64
set reroute_rounds 3

# fill
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# scan
set scan_chains 16
set scan_blocks u_engine_%d

# placement
set place_density 0.50
set max_fanout 24
# one engine reset register per column, for engines c and c + 4
set engine_reset_register {u_broadcast.rst_engine_n\[%d\]$_DFF_P_}
set engine_columns 4
set top_reset_register {u_ingress.rst_top_n$_DFF_P_}
set reset_net rst_n

# clock tree and repair
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30
set result_gate_clock_pin u_egress.u_result_gate.u_cell/CLK
set result_clock_delay_cell BUFx4_ASAP7_75t_L
set result_clock_delay_cells 2
set setup_margin 30
set hold_margin 15
set hold_trim_setup 50
set hold_trim_keep 20
# the reset ECO repairs the fall of rst_n to its registers with the margin of the other repairs
set reset_setup_margin 30
# and clocks the moved result synchronizer from a leaf whose registers stand within 20 ps of the
# mean, well inside the port registers' limit of 44.4 ps (41.7 ps at 1.2 GHz)
set reset_leaf_window 20.0
# and takes one of the result registers' two clock delay buffers out: with both, on the engine of
# the write permit, the result registers stood 55.7 ps after the mean of all registers at SS with
# the engines flat, over the port registers' limit of 44.4 ps, while the column merges reached them
# with 81.4 ps to spare. Built with one buffer from the tree step on, the top's repair came out
# 74 ps worse on those merges and 27 ps worse on the header inputs (run 27).
set result_clock_trim 1
# and holds rst_n's rise inside its window 35 ps from the synchronizers' removal limit: the final
# engine of the write permit is clocked 14.8 ps before the base engine on its registers' mean, which
# moves the mean arrival of the final top with its engines flat, the reference of rst_n's window, by
# 13 ps, and there the removal that the base top's own sign-off holds at +6.5 ps fell to -11.8 ps
# (check-flat-timing, run 27)
set reset_hold_margin 35
# and gives rst_n's run from its pin to the result synchronizer strong repeaters about 70 um apart,
# and the synchronizer's output a repeater every 80 um to result registers over 50 um from it
set reset_chain_cell BUFx16f_ASAP7_75t_SL
set reset_chain_stages 3
set reset_chain_step 80.0
set reset_chain_reach 50.0
# Each result register takes the reset at its D pin, through an AND of its own with the result
# synchronizer's output: through the result logic the fall missed edge A by 20 to 40 ps at 1.125 GHz
# with the synchronizer moved, and by 70 to 130 ps at 1.2 GHz, where the tag gates stand by their
# data 180 um west of the bank
set reset_gate_registers 1
set reset_gate_cell AND2x2_ASAP7_75t_SL
# functional ECO of the final revision: setup aimed for where the edit costs slack
set eco_setup_margin 20
# the patch is a hundred cells: area is cheap against period here
set eco_area_per_period 20
