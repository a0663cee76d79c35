set out $::env(FLOW_DIR)
set stage $::env(STAGE)
set mode $::env(MODE)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $out/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers $::env(CLOCK_TREE_LAYERS)

# parasitics for the stage
switch -glob $stage {
  4_* {
    estimate_parasitics -placement
  }
  5_* {
    estimate_parasitics -global_routing
  }
  default {
    define_process_corner -ext_model_index 0 $::env(PLATFORM_DIR)/rcx_patterns.rules
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/${stage}.spef
    read_spef -corner slow $out/${stage}.spef
    read_spef -corner fast $out/${stage}.spef
  }
}

set report $out/${stage}_report_$mode.rpt
tee -file $report {check_setup -verbose}
foreach corner {slow fast} {
  tee -file $report -append "report_checks -scenes $corner -path_delay max -group_path_count 2"
  tee -file $report -append "report_checks -scenes $corner -path_delay min -group_path_count 2"
  tee -file $report -append "report_clock_skew -setup -scenes $corner"
  tee -file $report -append "report_clock_latency -scenes $corner"
}

# slack per corner and clock
proc slack_summary {corner delay clock} {
  set paths [find_timing_paths -scenes $corner -path_group $clock -path_delay $delay \
    -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  set worst [sta::time_sta_ui [[lindex $paths 0] slack]]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [format "wns_ps %.1f tns_ps %.1f failing %d endpoints %d" $worst $total $failing [llength $paths]]
}

set summary [open $out/${stage}_summary_$mode.txt w]
foreach corner {slow fast} {
  foreach clock {core_clk aclk afe_a afe_b scan_clk} {
    foreach {check delay} {setup max hold min} {
      set line [slack_summary $corner $delay $clock]
      if {$line ne ""} {
        puts $summary "$stage $mode $corner $clock $check $line"
      }
    }
  }
}

# insertion and skew per clock, rising edges
foreach corner {slow fast} {
  sta::redirect_string_begin
  report_clock_latency -scenes $corner
  set text [sta::redirect_string_end]
  set clock ""
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      set edge ""
    } elseif {[regexp {^(\S+) -> \S+$} $line -> edge]} {
    } elseif {$edge eq "rise" && [regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late]} {
      set insertion "$early $late"
    } elseif {$edge eq "rise" && [regexp {^\s*(\S+) skew$} $line -> skew]} {
      lassign $insertion early late
      puts $summary "$stage $mode $corner $clock insertion_ps $early .. $late skew_ps $skew"
    }
  }
}

# aclk against core_clk where the bus slave meets the register file
proc mean_latency {pattern} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {![string match $pattern [get_full_name $pin]]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    set total [expr {$total + [$path arrival]}]
    incr count
  }
  return [expr {$total / $count * 1e12}]
}
if {$mode ne "scan_shift"} {
  puts $summary [format "%s %s slow aclk_behind_core_clk_ps %.1f" $stage $mode \
    [expr {[mean_latency u_csr/*] - [mean_latency u_axi_slave/*]}]]
}
close $summary
