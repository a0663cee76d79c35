set out $::env(FLOW_DIR)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $out/4_1_cts.odb

# Every domain shifts on scan_clk, so paths between the sample, aclk and core_clk trees gain a hold check.
# scan_en is left free because OpenSTA passes no edge through a clock gate whose SE is held high.
set ::clock_tree_built 1
read_sdc constraints/scan_shift.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers $::env(CLOCK_TREE_LAYERS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# sample tree against core_clk in shift
# In shift the sample registers take scan_clk through the sample test mux at the north centre, some 150 ps
# ahead of the core registers, so every sample to core path would need hold buffers that also slow the
# mission paths sharing their cones. Buffers on the mux's scan input delay the sample tree in shift alone.
# core_clk latencies are read with the trunk's own wire (flow/trunk.tcl).
source flow/trunk.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mux_xy [lmap value [lrange [[[$block findInst {u_sample_test_mux\/u_mux}] findITerm B1] getAvgXY] 1 2] \
  {expr {$value / double($dbu)}}]
set corrections {}
set leaf_taps {}
if {$::env(CORE_CLK_TRUNK) == 1} {
  set corrections [trunk_corrections]
  set leaf_taps [trunk_leaf_taps]
}
for {set i 0} {$i < 20} {incr i} {
  set gap [expr {[trunk_mean_latency u_csr/* $corrections $leaf_taps] - [trunk_mean_latency u_wedge_count/*]}]
  puts [format "core_clk registers behind the sample registers in shift by %.1f ps" $gap]
  if {$gap < $::env(SHIFT_BALANCE_PS)} break
  insert_buffer -load_pins [get_pins u_sample_test_mux/u_mux/B1] -buffer_cell $::env(ACLK_DELAY_BUFFER) \
    -location $mux_xy -buffer_name scan_sample_delay_$i -net_name scan_sample_delay_net_$i
  estimate_parasitics -placement
}

# aclk tree against core_clk in shift
# aclk's delay buffers (flow/cts.tcl) follow its test mux and serve both modes, but in shift the aclk tree
# came out 46 ps further ahead of core_clk than in the mission modes (fifth routed run: 108 against 62 ps at
# the bus slave against the register file), since scan_clk reaches the aclk mux sooner than aclk does and
# the core_clk mux later than core_clk. Buffers on the aclk mux's scan input delay the aclk tree in shift
# alone. The aim is read on the placement estimate, which put the mission-mode gap 40 ps under the routed one.
set aclk_mux_xy [lmap value [lrange [[[$block findInst {u_aclk_test_mux\/u_mux}] findITerm B1] getAvgXY] 1 2] \
  {expr {$value / double($dbu)}}]
for {set i 0} {$i < 20} {incr i} {
  set gap [expr {[trunk_mean_latency u_csr/* $corrections $leaf_taps] - [trunk_mean_latency u_axi_slave/*]}]
  puts [format "core_clk registers behind the aclk registers in shift by %.1f ps (aim %s ps)" $gap \
    $::env(SHIFT_ACLK_BALANCE_PS)]
  if {$gap < $::env(SHIFT_ACLK_BALANCE_PS) + $::env(ACLK_BALANCE_HALF_STEP_PS)} break
  insert_buffer -load_pins [get_pins u_aclk_test_mux/u_mux/B1] -buffer_cell $::env(ACLK_DELAY_BUFFER) \
    -location $aclk_mux_xy -buffer_name scan_aclk_delay_$i -net_name scan_aclk_delay_net_$i
  estimate_parasitics -placement
}
detailed_placement

# hold repair
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN_PS) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -min
write_db $out/4_cts.odb
