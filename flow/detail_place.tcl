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
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# scan_out buffers
# buffer_ports skips outputs that case analysis holds constant, and scan_out is held low in the mission
# modes, so each scan_out gate gets its port buffer here, at the port's pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port [get_ports {scan_out[*]}] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set xy [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  regexp {\[([0-9]+)\]} $name -> bit
  insert_buffer -net $name -buffer_cell $::env(PORT_BUFFER) -location $xy \
    -buffer_name scan_out_buffer_$bit -net_name scan_out_gate_$bit
}

# tie cells
# Synthesis leaves one tie cell per constant, so one TIEHI held the set pins of every reset synchronizer
# across the block. Each load gets a tie cell of its own beside it.
repair_tie_fanout -separation $::env(TIE_SEPARATION) [join $::env(TIE_HIGH_CELL) /]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [join $::env(TIE_LOW_CELL) /]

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
