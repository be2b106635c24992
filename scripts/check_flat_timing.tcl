source [file join [file dirname [info script]] check_flat_design.tcl]

# a driver without parasitics counts only where its net has loads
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
    error "flat: unread driver [string trim $line]"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
    if {$unannotated <= 5} {
      puts "flat: no parasitics on the loaded net of [string trim $line]"
    }
  }
}
puts "flat: unannotated $unannotated"

foreach corner $corners {
  set scene [string tolower $corner]
  set setup [worst_slack -max -scene $scene]
  set hold [worst_slack -min -scene $scene]
  puts [format "flat: corner %s setup %.1f hold %.1f" $corner $setup $hold]
}
