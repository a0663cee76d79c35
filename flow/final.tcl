set out $::env(FLOW_DIR)
read_db $out/5_4_hold.odb

# fill
# Plain fillers only: decap cells placed after routing can break spacing to the wires above them.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
