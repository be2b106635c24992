source flow/common.tcl
source flow/checks.tcl

read_kit SS
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc_strict $::env(SDC)
check_timed $::env(OUT_DIR)/check_setup.txt

# supply nets, for the base grid's wires to land on
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType $type
}

# outline, rows, tracks, pins, SRAMs, blockages and grid as the base engine has them
read_def -floorplan_initialize $::env(BASE_FLOORPLAN)
source flow/taps.tcl
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

check_macros
check_supplies
close_stage $::env(OUT_DB)
