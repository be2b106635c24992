source flow/common.tcl
source flow/checks.tcl
source flow/checks_top.tcl
open_corners $::env(IN)
bar_cells
routing_setup
top_repair_settings
set_wire_rc -signal -layer $signal_estimate_layer
set_max_fanout $max_fanout [current_design]

# Where the layout names them, the merge and result banks hang on one buffer, which the tree
# balances as a sink with the time behind it. Launch and capture of the merge paths then share the
# tree down to that buffer, so that on-chip variation is counted only on the branch below it.
if {[info exists merge_clock_pins]} {
  set pins [get_pins $merge_clock_pins]
  set sum_x 0
  foreach pin $pins {
    set box [[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set spine_middle [expr {[[[ord::get_db_block] getDieArea] yMax] / 2}]
  set location [list [microns [expr {$sum_x / [llength $pins]}]] [microns $spine_middle]]
  insert_buffer -buffer_cell $merge_clock_buffer -load_pins $pins -location $location \
    -buffer_name merge_clock -net_name merge_clock
  puts "top: [llength $pins] merge and result clock pins behind one buffer at $location"
}

# the tree is balanced to the engines' own insertion delay, which their timing views carry
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
# the tree follows clk down the channel where it enters; its buffers there go to the channel's mouth
clear_channels
set_propagated_clock [all_clocks]

# the result registers take their clock a few buffers late, because their data comes from the
# column merges across half the die while their outputs keep over 200 ps of slack to the ports
set result_gate_clock [get_pins $result_gate_clock_pin]
set spread [expr {[llength $result_gate_clock] > 1 ? "-load_pins_on_diff_nets" : ""}]
for {set stage 0} {$stage < $result_clock_delay_cells} {incr stage} {
  insert_buffer -buffer_cell $result_clock_delay_cell -load_pins $result_gate_clock -buffer_name result_clock_delay {*}$spread
}

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC)
report_clock_latency -digits 1 > $::env(OUT_DIR)/latency.rpt

# setup at SS, hold at FF
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
source flow/reports.tcl
source flow/reports_top.tcl
report_clock_latency -digits 1 > $::env(OUT_DIR)/latency.rpt
report_clock_skew -digits 1 > $::env(OUT_DIR)/skew.rpt
report_clock_skew -hold -digits 1 >> $::env(OUT_DIR)/skew.rpt
check_fanout_tree scan_en $max_fanout
check_register_tree $top_reset_register $max_fanout
close_stage $::env(OUT_DB)
