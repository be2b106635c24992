source flow/common.tcl
open_stage $::env(IN)
bar_cells
routing_setup

# a first spread by wire length alone, which the scan chains are stitched by
global_placement -density $place_density {*}[place_seed]
close_stage $::env(OUT_DB)
