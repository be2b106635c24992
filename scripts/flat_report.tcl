# the top timed flat: each endpoint's worst setup slack at SS and hold slack at FF, and each register's
# rising clock arrival at SS midway between early and late, for flat_report.py to sort by class
source [file join [file dirname [info script]] check_flat_design.tcl]

set out $::env(REPORT_OUT)
report_checks -path_delay max -scene ss -group_path_count 100000 -endpoint_path_count 1 -format end > $out/setup_SS.txt
report_checks -path_delay min -scene ff -group_path_count 100000 -endpoint_path_count 1 -format end > $out/hold_FF.txt

set handle [open $out/arrivals_SS.txt w]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set inst [get_property $pin instance]
  if {[get_property $inst is_macro] || [string match ICG* [get_property [get_property $inst liberty_cell] name]]} {
    continue
  }
  with_output_to_variable text {report_arrival -scene ss -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "report: no rising clock at [get_full_name $pin]"
  }
  puts $handle "[get_full_name $inst] [format %.3f [expr {($early + $late) / 2}]]"
}
# each engine's clock input, at its first clock buffer
set inputs {}
foreach name $::env(CHECK_BLOCK_INSTANCES) {
  lappend inputs {*}[get_pins -quiet $name/clkbuf_0_clk/A]
}
if {[llength $inputs] != [llength $::env(CHECK_BLOCK_INSTANCES)]} {
  error "report: [llength $inputs] engine clock inputs for [llength $::env(CHECK_BLOCK_INSTANCES)] engines"
}
foreach pin $inputs {
  with_output_to_variable text {report_arrival -scene ss -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "report: no rising clock at [get_full_name $pin]"
  }
  puts $handle "pin:[get_full_name $pin] [format %.3f [expr {($early + $late) / 2}]]"
}
close $handle
puts "report: done"
