source flow/common.tcl
open_stage $::env(IN)
routing_setup

# first global route of the placed block, for its congestion and overflow
set_global_routing_layer_adjustment M2-M6 0.2
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -digits 1 > $::env(OUT_DIR)/setup.rpt
close_stage $::env(OUT_DB)
