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

# port buffers
# The scan_out gates and the reset pins would otherwise meet logic straight from the pin.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# electrical repair
# scan_en and scan_mode are held by case analysis in every mode, so repair_design would leave their nets,
# which reach every scan flip-flop and clock gate, without a buffer tree. The case is lifted for the repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
global_connect

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out/3_place.odb
write_def $out/3_place.def
