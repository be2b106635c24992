source flow/common.tcl
open_stage $::env(IN)
bar_cells
routing_setup

# spread again by timing, now that the chains are in
global_placement -timing_driven -density $place_density {*}[place_seed]
estimate_parasitics -placement

# blockages that only steer the spread go before legalization, which would take them as hard, and
# a DEF can't hold a blockage that is both soft and partial
if {[info exists steering_blockages] && $steering_blockages} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} {
      odb::dbBlockage_destroy $blockage
    }
  }
}

# ports, slews and setup
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design_rules
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
source flow/reports.tcl
write_def $::env(OUT_DIR)/placed.def
write_verilog $::env(OUT_DIR)/placed.v
close_stage $::env(OUT_DB)
