set out $::env(FLOW_DIR)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $out/3_2_scan.odb
read_sdc constraints/func_a.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# electrical repair
estimate_parasitics -placement
repair_design
global_connect

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out/3_place.odb
write_def $out/3_place.def
