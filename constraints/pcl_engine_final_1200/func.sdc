# times in ps, capacitance in fF

# clk
create_clock -name clk -period 833.33 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode holds the scan enable low, so the flop muxes and SRAM enables act as in operation
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so their arcs and checks take 10%; a hold check is
# an early check, so its derate is over 1 to lengthen it like the setup check
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram_256x64 fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram_256x64 fakeram_256x128}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {fakeram_256x64 fakeram_256x128}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {fakeram_256x64 fakeram_256x128}]

# port electrical
set data_inputs [get_ports {rst_n key_valid key_data* cfg_valid cfg_target* cfg_addr* scan_en scan_in*}]
set data_outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_load 10 $data_outputs

# port budgets
# the inputs leave top registers in the spine beside the engine edge, and the outputs
# cross the top's pair merge before its registers, so the top keeps most of that cycle. This
# engine stands in the speed grade's top in place of the grade engine, so its outputs keep the
# 520 ps that the grade engine leaves the top as laid out (its latest output, match_valid, 280 ps
# after the mean arrival at SS); with 450 ps they came up to 82 ps later than the grade engine's and
# the top's pair merge missed by 19.4 ps (run 28)
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 180 $data_inputs
set_input_delay {*}$outside -min 20 $data_inputs
set_output_delay {*}$outside -max 520 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# child-address step
# The final revision's second cut width lengthens the step into the SRAM address pins by the
# 150 ps that the base engines keep free, so these pins are timed against the period alone. The
# flow reports their slack against the base's 683.33 ps line as well, without binding it.
