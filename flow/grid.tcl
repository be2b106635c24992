source flow/common.tcl
source flow/checks.tcl
open_stage $::env(IN)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, M5 straps across the SRAMs' M4 stripes, M6 straps as the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $strap_m5 width pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -pitch $pitch -offset $offset
lassign $strap_m6 width pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {$grid_top_layer ne "M6"} {
  source flow/grid_upper.tcl
}

# SRAM supply stripes on M4 meet the M5 straps
if {[llength [sram_instances fakeram_*]]} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_.*} -halo {0 0 0 0}
  add_pdn_connect -grid sram -layers {M4 M5}
}

pdngen
check_supplies
close_stage $::env(OUT_DB)
