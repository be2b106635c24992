# times in ps, capacitance in fF

# clk
create_clock -name clk -period 833.33 [get_ports clk]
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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk rst_n hdr_* scan_en test_mode scan_in*}]
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 $header_inputs
set_input_delay {*}$outside -min 0 $header_inputs
set_input_delay {*}$outside -max 333.332 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 355 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_output_delay {*}$outside -max 333.332 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# rst_n
# rst_n falls at least 700 ps before the first edge of a reset (edge A). The ingress valid must be
# low from edge A, so the pin to the first synchronizer's clear pins (160 ps), its clear to output
# (up to 20 ps over its clock to output) and the path to the ingress valid (520 ps) share those
# 700 ps. The pin's run down the channel between engines 1 and 2 takes the larger share, since
# the path to the ingress valid kept over 100 ps of its 540 on the earlier split. The result
# valid must be low from edge A + 1, so the pin to the second synchronizer in the east column has
# the 700 ps, and its output to the result valid one period less the same 20 ps.
# The pin is asynchronous, so its delay counts from the clock port and not from the tree.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 700 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 160 -from [get_ports rst_n] -to [get_pins u_reset_sync.stage_*/RESETN]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 520 -from [get_cells u_reset_sync.stage_2*] -to [get_cells u_ingress.valid*]
set_max_delay 813.33 -from [get_cells u_reset_sync_result.stage_2*] -to [get_cells u_egress.res_valid*]
