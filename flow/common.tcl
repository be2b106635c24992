# shared by every layout stage
set kit $::env(PLATFORM_DIR)
source $::env(FLOW_SETTINGS)

# technology, cells and macros, with one corner's Liberty
proc read_kit {corner} {
  global kit
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*] {
        read_liberty $lib
      }
    }
  }
  foreach lib [macro_libs $corner] {
    read_liberty $lib
  }
}

proc open_stage {db} {
  read_kit SS
  read_db $db
  read_sdc $::env(SDC)
  source $::kit/setRC.tcl
}

proc close_stage {db} {
  write_db $db
}

proc sram_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [natural_key [$a getName]] [natural_key [$b getName]]]
}

# digits padded, so that level 10 sorts after level 9
proc natural_key {name} {
  set key ""
  foreach {all text digits} [regexp -all -inline {(\D*)(\d*)} $name] {
    append key $text
    if {$digits ne ""} {
      append key [format %08d [scan $digits %d]]
    }
  }
  return $key
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# cells that no stage may add
proc bar_cells {} {
  set_dont_use {*DFFHQx4* *DFFLQx4* *x1p*_ASAP7* *xp*_ASAP7* *DHL* *DLL* ICGx*DC* *SDF* *DFFASRHQN*}
}

proc routing_setup {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_wire_rc -clock -layer M5
}
