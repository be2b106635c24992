# gatesyn script: synth.tcl TOP OUT_DIR SDC THREADS MACRO_LIBS FILES
lassign $argv top out_dir sdc threads macro_libs
set files [lrange $argv 5 end]

set kit $::env(PLATFORM_DIR)
set libs {}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
  }
  lappend libs $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

# macros last, since the first library sets the units
read_liberty {*}$libs {*}$macro_libs
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# cells
# DFFHQx4 and DFFLQx4 have no scan twin, SDF* are swapped in after the floorplan,
# and the sub-unit drives crowd the pins on M1
set_dont_use {*DFFHQx4* *DFFLQx4* *SDF* *x1p*_ASAP7* *xp*_ASAP7* *DHL* *DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer BUFx2_ASAP7_75t_R
set_thread_count $threads

# registers stay by name and value, so that the rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set boxes {}
foreach box [split [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]] {
  if {$box ne ""} {
    lappend boxes -blackbox $box
  }
}
read_rtl -top $top {*}$boxes {*}$files
read_sdc -read_dir /opt/signoff $sdc

# the reset bypass stays a gate of its own, so that test_mode held low cuts rst_n off in timing
foreach name [expr {[info exists ::env(SYNTH_KEEP_NETS)] ? $::env(SYNTH_KEEP_NETS) : ""}] {
  set_dont_touch [get_nets $name]
}

synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/netlist.v
