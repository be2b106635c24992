source [file join [file dirname [info script]] check_flat_design.tcl]

proc midway_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# registers clocked by the tree: no macros, no clock gates
proc is_tree_register {instance} {
  if {[get_property $instance is_macro]} {
    return 0
  }
  return [expr {![string match ICG* [get_property [get_property $instance liberty_cell] name]]}]
}

set registers {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[is_tree_register [get_property $pin instance]]} {
    dict set registers [get_full_name [get_property $pin instance]] $pin
  }
}
if {![dict size $registers]} {
  error "clocks: no registers on clk"
}

# registers that a data port reaches or that reach an output port
set port_registers {}
# the reset reaches the synchronizer's clear pins on a bound that ignores clock latency, so they do not count
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
  if {[get_property $pin is_port] || [get_property $pin name] in {RESETN SETN}} {
    continue
  }
  set name [get_full_name [get_property $pin instance]]
  if {[dict exists $registers $name]} {
    dict set port_registers $name 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $pin is_port]} {
    continue
  }
  set name [get_full_name [get_property $pin instance]]
  if {[dict exists $registers $name]} {
    dict set port_registers $name 1
  }
}

set period [get_property [get_clocks clk] period]
puts "clocks: period $period registers [dict size $registers] port_registers [dict size $port_registers]"
foreach corner $corners {
  set scene [string tolower $corner]
  set arrivals {}
  dict for {name pin} $registers {
    set arrival [midway_arrival $pin $scene]
    if {$arrival eq ""} {
      error "clocks: no rising clock arrival at [get_full_name $pin] at $corner"
    }
    dict set arrivals $name $arrival
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst 0.0
  set worst_name ""
  foreach name [dict keys $port_registers] {
    set offset [expr {abs([dict get $arrivals $name] - $mean)}]
    if {$offset >= $worst} {
      set worst $offset
      set worst_name $name
    }
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "clocks: corner %s insertion %.1f %.1f mean %.1f skew %.1f port_offset %.1f at %s" \
    $corner $low $high $mean [expr {$high - $low}] $worst $worst_name]
}
