source flow/common.tcl
source flow/checks.tcl
source flow/checks_top.tcl
set ::clock_tree_built 1
open_corners $::env(IN)
set_propagated_clock [all_clocks]
bar_cells
routing_setup
top_repair_settings
set_max_fanout $max_fanout [current_design]

# the router must end without overflow, so a congested placement stops here; the reports are
# written only where congestion is left, so those of an earlier run go first
set congestion $::env(OUT_DIR)/congestion.rpt
set congestion_final $::env(OUT_DIR)/congestion_final.rpt
file delete -force $congestion $congestion_final
set_global_routing_layer_adjustment M2-M7 $route_adjustment
global_route -congestion_report_file $congestion -verbose

# timing on the global routes, then the routes of what moved
estimate_parasitics -global_routing
# the port budgets count from a register at the mean arrival, chosen again now that wires are known
read_sdc $::env(SDC)
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# hold buffers that an earlier round put on a register's D pin can outlast the short leg that
# needed them; on ends short of setup slack they come out again, as far as the hold slack allows
set trimmed {}
foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $hold_trim_setup] {
  set hold_path [find_timing_paths -path_delay min -corner ff -to [get_property $path endpoint]]
  if {$hold_path eq ""} {
    continue
  }
  set spare [expr {[get_property $hold_path slack] - $hold_trim_keep}]
  set arrivals {}
  foreach point [get_property $hold_path points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq "" || ![string match hold* [get_full_name $inst]] || [get_property $pin direction] ne "output"} {
      continue
    }
    set input [get_full_name [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]]
    set output [get_full_name $pin]
    if {[get_full_name $inst] in $trimmed || ![dict exists $arrivals $input] || ![dict exists $arrivals $output]} {
      continue
    }
    set delay [expr {[dict get $arrivals $output] - [dict get $arrivals $input]}]
    if {$delay > $spare} {
      break
    }
    set spare [expr {$spare - $delay}]
    lappend trimmed [get_full_name $inst]
  }
}
if {[llength $trimmed]} {
  remove_buffers [get_cells $trimmed]
}
puts "route: [llength $trimmed] hold buffers trimmed"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_final
check_overflow $congestion_final $route_adjustment
check_placement -verbose
connect_supplies

estimate_parasitics -global_routing
source flow/reports.tcl
source flow/reports_top.tcl
close_stage $::env(OUT_DB)
