# times in ps, capacitance in fF

# clk
create_clock -name clk -period 833.33 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode holds the scan enable low, so the flop muxes and SRAM enables act as in operation
set_case_analysis 0 [get_ports scan_en]
# functional mode keeps the reset synchronizer in use, so the internal reset comes from it alone;
# test_mode changes only while rst_n is low (interface document, Test mode), when the internal reset
# is low on both sides of the change, so that no register takes the change itself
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
# rst_n is a timed input, counted like the other ports from the mean clock arrival: it changes
# between 0 and 75 ps after a rising edge of clk, edge A - 1 for a fall (interface document, Reset).
# Every register that takes the fall through its D pin or a clock gate's enable takes it at edge A,
# the next edge, and none at edge A - 1: the ingress valid and the top reset register behind
# u_reset_sync, the result valid, the 47 result registers and their gate's enable behind
# u_reset_sync_result. Those paths run through the synchronizers' clear pins and clear-to-output
# arcs, which the timer follows only with preset and clear arcs on, so that setup is checked at edge A
# and hold at edge A - 1. A rise inside the window meets the clear pins' recovery and removal; one
# outside it is resolved by the two-flop synchronizers.
set ::sta_preset_clear_arcs_enabled 1
set_input_delay {*}$outside -max 75 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
