# shared by every layout stage
set kit $::env(PLATFORM_DIR)
source $::env(FLOW_SETTINGS)
source tools/layout_hooks.tcl

# technology, cells and macros, with one corner's Liberty
proc read_kit {corner} {
  read_kit_lefs
  read_kit_libs $corner
}

proc read_kit_lefs {} {
  global kit
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

# with a scene named, the libraries serve that scene alone
proc read_kit_libs {corner {scene ""}} {
  global kit
  set where [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*] {
        read_liberty {*}$where $lib
      }
    }
  }
  foreach lib [macro_libs $corner] {
    read_liberty {*}$where $lib
  }
}

proc open_stage {db} {
  read_kit SS
  read_db $db
  read_sdc $::env(SDC)
  source $::kit/setRC.tcl
}

# setup is repaired at SS and hold at FF, so stages behind the tree load both
proc open_corners {db} {
  read_kit_lefs
  define_corners ss ff
  read_kit_libs SS ss
  read_kit_libs FF ff
  read_db $db
  read_sdc $::env(SDC)
  source $::kit/setRC.tcl
}

# the placer's seed where the layout sets one (place_seed), else its own
proc place_seed {} {
  if {[info exists ::place_seed]} {
    return [list -random_seed $::place_seed]
  }
  return {}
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

# func holds scan_en at 0, which hides its buffer tree from the design repair; the repair runs with
# it released, so that the tree meets the slew limit of shift mode too
proc repair_design_rules {} {
  unset_case_analysis [get_ports scan_en]
  set_max_fanout $::scan_enable_fanout [current_design]
  repair_design -slew_margin $::slew_margin
  set_case_analysis 0 [get_ports scan_en]
}

proc routing_setup {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_wire_rc -clock -layer M5
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the nets from each SRAM address select to its pins stay out of hold repair, which pads the
# legs ahead of the select instead, so that the select-to-pin path keeps its setup slack
proc address_select_nets {} {
  set held {}
  foreach inst [sram_instances fakeram_*] {
    foreach iterm [$inst getITerms] {
      if {![string match addr_in* [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        dict set held [$net getName] $net
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
          break
        }
        set net NULL
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            set net [$input getNet]
          }
        }
      }
    }
  }
  return [dict values $held]
}

proc hold_out_address_nets {held} {
  set nets [address_select_nets]
  foreach net $nets {
    $net setDoNotTouch $held
  }
  if {$held} {
    puts "hold: [llength $nets] address select nets held out of repair"
  }
}
