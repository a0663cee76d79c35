set out $::env(FLOW_DIR)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $out/5_2_route.odb
set ::clock_tree_built 1
read_sdc constraints/$::env(REPAIR_MODE).sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_dont_use $::env(DONT_USE_CELLS)

# routed parasitics
define_process_corner -ext_model_index 0 $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/5_3_eco_before.spef
read_spef -corner slow $out/5_3_eco_before.spef
read_spef -corner fast $out/5_3_eco_before.spef
report_worst_slack -max
report_worst_slack -min

# pins of every net before the edits
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

global_route
global_route -start_incremental
set before [net_pins]

# tie nets
# One tie cell drove the set pins of every reset synchronizer across the block, at over 1 ns of slew.
repair_tie_fanout -separation 5 [lindex $::env(TIE_HIGH_CELL) 0]/[lindex $::env(TIE_HIGH_CELL) 1]
repair_tie_fanout -separation 5 [lindex $::env(TIE_LOW_CELL) 0]/[lindex $::env(TIE_LOW_CELL) 1]

# scan_out buffers
# buffer_ports skips these outputs because case analysis holds them low in the mission modes.
for {set i 0} {$i < $::env(SCAN_CHAINS)} {incr i} {
  insert_buffer -net "scan_out\[$i\]" -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name scan_out_buffer$i -net_name scan_out_buffered$i
}

# electrical and timing repair
# scan_en and scan_mode are held by case analysis, and the slew of their nets still counts, so the case is
# lifted for repair_design alone. Timing repair needs it, since the test muxes would pass both clocks.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
detailed_placement
check_placement -verbose
global_connect

# wires of every net whose pins changed or moved
set after [net_pins]
set block [ord::get_db_block]
set rerouted 0
dict for {name members} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $members} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "nets to reroute: $rerouted"

global_route -end_incremental -congestion_report_file $out/5_3_eco_congestion.rpt
set_thread_count $::env(DETAIL_ROUTE_THREADS)
detailed_route -output_drc $out/5_3_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO"
}

write_db $out/5_3_eco.odb
