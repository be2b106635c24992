# abstract and one corner's timing view of the routed block; one corner a session, so that
# no view takes another corner's delays
source flow/common.tcl
set corner $::env(VIEW_CORNER)
read_kit $corner
read_db $::env(IN)
source $kit/setRC.tcl

# the view's constraints lack the driving cells, which write_timing_model would count into every arc
set handle [open $::env(SDC)]
set lines [split [read $handle] "\n"]
close $handle
set view_sdc $::env(OUT_DIR)/view.sdc
set handle [open $view_sdc w]
foreach line $lines {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $handle $line
  }
}
close $handle
set ::clock_tree_built 1
read_sdc $view_sdc

set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
set name $::env(DESIGN)
write_timing_model -library_name ${name}_[string tolower $corner] $::env(OUT_DIR)/${name}_[string tolower $corner].lib
if {$corner eq "SS"} {
  # the real shapes along the edge stay, so that a level above can reach the pins on their own layer
  # and the next without meeting a blockage; the inside is closed. The default bloat merges the M5
  # stubs of neighbouring pins into one obstruction over both, and the top router then leaves them open.
  # the make step then takes each pin's own rectangles out of the obstructions
  write_abstract_lef -edge_detail 1.0 -bloat_factor 2 $::env(OUT_DIR)/$name.abstract.lef
}
