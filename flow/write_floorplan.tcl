source flow/common.tcl
read_kit SS
read_db $::env(IN)
write_def $::env(OUT)
