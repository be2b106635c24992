# a level's final netlist with its blocks' netlists, timed flat on each block's own parasitics
set kit $::env(PLATFORM_DIR)
set corners $::env(CHECK_CORNERS)

define_corners {*}[string tolower $corners]
foreach corner $corners {
  set scene [string tolower $corner]
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*] {
        read_liberty -corner $scene $lib
      }
    }
  }
  # the SRAMs have a typical view only, which serves every corner
  foreach sram {fakeram_256x64 fakeram_256x128} {
    read_liberty -corner $scene $kit/lib/NLDM/$sram.lib
  }
}

foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

foreach corner $corners {
  set scene [string tolower $corner]
  read_spef -corner $scene $::env(CHECK_SPEF_$corner)
  foreach instance $::env(CHECK_BLOCK_INSTANCES) {
    read_spef -corner $scene -path $instance $::env(CHECK_BLOCK_SPEF_$corner)
  }
}
# the port budgets count from the mean clock arrival once the tree is there, which is measured on
# the wires: the constraints are read after the parasitics
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# the SRAMs' typical view takes the 10% derate that each level's own constraints give it
set srams [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams
set_timing_derate -early 1.10 -cell_check $srams
set_timing_derate -late 1.10 -cell_check $srams

puts "flat: loaded $::env(CHECK_TOP) with [llength $::env(CHECK_BLOCK_INSTANCES)] blocks at $corners"
