set out $::env(FLOW_DIR)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/$::env(REPAIR_MODE).sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_dont_use $::env(DONT_USE_CELLS)

# hold padding at the pins
# Hold repair strings the sample inputs' padding from the pin to the capture flip-flop, and puts the
# last buffers beside the flip-flop, inside the capture area. Every padding buffer on a north-edge input
# is moved to its pin here, in a column below it, before legalization.
proc pad_at_pins {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [[$bterm getNet] getSigType] eq "CLOCK"} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] < [$die yMax]} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set queue [list [$bterm getNet]]
    set level 0
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        if {[string match hold* [$inst getName]]} {
          incr level
          $inst setLocation $x [expr {[$core yMax] - $level * $row_height}]
          incr moved
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  puts "hold padding: $moved buffers moved to their north-edge pins"
}

# route
# Without -allow_congestion the router stops on any overflow, so a congested layout fails here.
pin_access
global_route -congestion_report_file $out/5_1_congestion.rpt -verbose

# repair on routed parasitics
# As in detailed placement, the case analysis on scan_en and scan_mode is lifted for the electrical
# repair, so that their nets, constant in every mode, are repaired on routed parasitics too.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_congestion_design.rpt

# hold padding at the pins
global_route -start_incremental
pad_at_pins
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_congestion_padding.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_congestion_timing.rpt
check_placement -verbose
global_connect

# antennas
# The kit's technology LEF has no antenna rules, so this reports nothing and no diode is inserted.
check_antennas -report_file $out/5_1_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# the trunk's wire for the detailed router (flow/trunk.tcl)
if {$::env(CORE_CLK_TRUNK) == 1} {
  source flow/trunk.tcl
  trunk_ndr
  trunk_guides
}

write_guides $out/5_1_grt.guide
write_db $out/5_1_grt.odb
