# times in ps, capacitance in fF

# clk
create_clock -name clk -period 888.88 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode holds the scan enable low, so the flop muxes and SRAM enables act as in operation
set_case_analysis 0 [get_ports scan_en]
# functional mode keeps the reset synchronizer in use, so the internal reset comes from it alone
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port electrical
set header_inputs [get_ports hdr_*]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set result_outputs [get_ports res_*]
set test_outputs [get_ports scan_out*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n hdr_* scan_en test_mode scan_in*}]
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 $header_inputs
set_input_delay {*}$outside -min 0 $header_inputs
set_input_delay {*}$outside -max 355.552 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 355 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_output_delay {*}$outside -max 355.552 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# rst_n
set_input_delay {*}$outside 0 [get_ports rst_n]
# rst_n is asserted asynchronously at the synchronizer's clear pins and released through its two flops,
# so its arrival is bounded by a delay limit and its removal check is left to the synchronizer
set_max_delay -ignore_clock_latency 400 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
