# A routed level's netlist and the parasitics of its wires, for a session that times a top with its
# engines flat: one SPEF serves every corner, as the extraction rules are of one corner
source flow/common.tcl
read_kit SS
read_db $::env(IN)
source $kit/setRC.tcl
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
set name $::env(DESIGN)
write_verilog $::env(OUT_DIR)/$name.v
write_spef $::env(OUT_DIR)/$name.spef
puts "flat parts: $name.v and $name.spef written"
