set out $::env(FLOW_DIR)
set mode $::env(MODE)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $out/3_place.odb
read_sdc constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

set report $out/3_report_$mode.rpt
tee -file $report {check_setup -verbose}
tee -file $report -append {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}}
tee -file $report -append {report_checks -path_delay min -group_path_count 3}
tee -file $report -append {report_design_area}

# summary per clock
set summary [open $out/3_summary_$mode.txt w]
foreach clock {core_clk aclk afe_a afe_b scan_clk} {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $paths]} continue
  set worst [sta::time_sta_ui [[lindex $paths 0] slack]]
  set total 0.0
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  puts $summary [format "%s %s wns_ps %.1f tns_ps %.1f endpoints %d" $mode $clock $worst $total [llength $paths]]
}
close $summary
