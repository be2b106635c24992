# The fall of rst_n to every register that takes the reset through its D pin or a clock gate's
# enable, timed at one corner with the level's committed constraints on its routed parasitics.
# The engines are read by their timing views, as the sign-off reads them. The parasitics are read
# before the constraints, so that the port budgets' reference register is picked on wired arrivals.
set kit $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)

foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
foreach sram {fakeram_256x64 fakeram_256x128} {
  read_liberty $kit/lib/NLDM/$sram.lib
}
read_liberty $::env(CHECK_BLOCK_LIB)
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)

# the constraints say whether the timer follows the synchronizers' clears; the check records that
# setting and then follows them itself, so that it can give the arrivals either way
set ::sta_preset_clear_arcs_enabled 0
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
puts "reset: clear_arcs $::sta_preset_clear_arcs_enabled"
set ::sta_preset_clear_arcs_enabled 1

set srams [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $text "\n"] {
  if {![string match " *" $line]} {
    continue
  }
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [string trim $line]]
  }
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
puts "reset: unannotated $unannotated"
puts "reset: period [get_property [get_clocks clk] period]"

set min_max [expr {$corner eq "FF" ? "min" : "max"}]
set rst [get_ports rst_n]
# each target: its group, then the instance patterns and the pin that takes the reset
set targets {
  result_valid {u_egress.res_valid*} D
  result_bank {u_egress.res_hit* u_egress.res_tag* u_egress.res_index* u_egress.res_action*} D
  result_gate {u_egress.u_result_gate.u_cell} ENA
  ingress_valid {u_ingress.valid*} D
  top_reset {u_ingress.rst_top_n*} D
}
foreach {group patterns pin_name} $targets {
  foreach pattern $patterns {
    foreach inst [get_cells -quiet $pattern] {
      set name [get_full_name $inst]
      set pin [get_pins -quiet $name/$pin_name]
      if {$pin eq ""} {
        puts "reset: nopin $group $name/$pin_name"
        continue
      }
      set ends [find_timing_paths -fall_from $rst -to $pin -path_delay $min_max -group_path_count 1]
      if {[llength $ends] == 0} {
        puts "reset: untimed $group $name/$pin_name"
        continue
      }
      set end [lindex $ends 0]
      set kind [expr {[$end is_path_delay] ? "path_delay" : ([$end is_check] ? "clock" : "other")}]
      set edge [expr {$kind eq "clock" ? [sta::time_sta_ui [$end target_clk_time]] : "none"}]
      puts [format "reset: entry %s %s/%s %s slack %.1f arrival %.1f required %.1f edge %s" $group $name \
        $pin_name $kind [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end data_arrival_time]] \
        [sta::time_sta_ui [$end data_required_time]] $edge]
    }
  }
}
puts "reset: done"
