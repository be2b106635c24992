# worst paths of each kind, into OUT_DIR
set out $::env(OUT_DIR)
report_checks -path_delay max -group_path_count 40 -format end -digits 1 > $out/endpoints.rpt
report_checks -path_delay max -from [get_ports rst_n] -digits 1 > $out/reset.rpt
report_checks -path_delay max -from [get_cells u_reset_sync.stage_2*] -group_path_count 3 -digits 1 >> $out/reset.rpt
report_checks -path_delay max -to [get_ports scan_out*] -digits 1 > $out/scan.rpt
report_checks -path_delay max -from [get_ports scan_in*] -digits 1 >> $out/scan.rpt
report_checks -path_delay max -to [get_pins u_engine_*/scan_in*] -digits 1 >> $out/scan.rpt
report_checks -path_delay max -from [get_pins u_engine_*/scan_out*] -digits 1 >> $out/scan.rpt
report_checks -path_delay max -to [get_pins u_engine_*/rst_n] -digits 1 > $out/engine_reset.rpt
