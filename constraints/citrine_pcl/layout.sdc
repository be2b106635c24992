# times in ps, capacitance in fF
# layout stages up to detailed routing: see rst_n below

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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk rst_n hdr_* scan_en test_mode scan_in*}]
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
# These constraints are the functional ones that the top's synthesis and layout stages up to detailed
# routing read, as the released layouts were built with them. They differ from func.sdc in rst_n
# alone: here it is an asynchronous input, bounded 700 ps from its pin, 160 ps to the first
# synchronizer's clear pins, and from each synchronizer's clocked output to its valid register. These
# bounds do not time the fall through the clears to the registers that take it, so they do not hold
# the reset's entry to an edge. The reset ECO (flow/eco_reset.tcl) times and repairs that entry
# against func.sdc, which the stages after it, the sign-off and the hand-off read.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 700 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 160 -from [get_ports rst_n] -to [get_pins u_reset_sync.stage_*/RESETN]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 520 -from [get_cells u_reset_sync.stage_2*] -to [get_cells u_ingress.valid*]
set_max_delay 868.88 -from [get_cells u_reset_sync_result.stage_2*] -to [get_cells u_egress.res_valid*]
