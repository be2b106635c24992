# times in ps, capacitance in fF

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode holds the scan enable high, so every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# scan runs in test mode, which holds the synchronizer clear and takes rst_n straight to the internal reset
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk rst_n hdr_* scan_en test_mode scan_in*}]
set_load 10 [all_outputs]

# port budgets, 40% of the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set all_data_inputs [get_ports {rst_n hdr_* scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 4000 $all_data_inputs
set_input_delay {*}$outside -min 0 $all_data_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
