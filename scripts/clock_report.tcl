set database $::env(CLOCK_DB)
set mode $::env(MODE)
set corner $::env(CORNER)

# the specification's limits, in ps
set limits {insertion 350 skew 80 crossing 40}
if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
  set file [open $::env(CLOCK_LIMITS)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {![regexp {^\s*(insertion|skew|crossing)\s+([0-9.]+)\s*$} $line -> name value]} {
      error "unreadable limit line: $line"
    }
    dict set limits $name $value
  }
  close $file
}

# design and parasitics
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $database
set clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
# OpenSTA passes no clock edge through an ICG whose SE is held high, so the shift mode's scan_en case is lifted here
# to reach the gated branches. The clock path through a gate does not depend on SE.
if {$mode eq "scan_shift"} {
  unset_case_analysis [get_ports scan_en]
}

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # extract_parasitics fills the database's RC network only; the timer reads the parasitics once they are
  # written out and read back as SPEF. Without that step every net was timed without wire parasitics.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  close [file tempfile spef .spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set unannotated 0
  foreach line [split [with_output_to_variable report_parasitic_annotation] \n] {
    if {[regexp {Found ([0-9]+) unannotated drivers} $line -> unannotated]} break
  }
  puts "parasitics: $unannotated unannotated drivers"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

proc active_edge {vertex} {
  set edges [$vertex out_edge_iterator]
  set found ""
  while {$found eq "" && [$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $found
}

# late latency of the active edge at every register and memory clock pin, per clock
# Late arrivals are used throughout, so the cell derate scales every branch alike and does not show up as skew.
set latency {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} {
    lappend unclocked $name
    continue
  }
  set clocked 0
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
    set source [expr {$mark eq "^" ? "rise" : "fall"}]
    set ps [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e12}]
    set clocked 1
    if {![dict exists $latency $clock $name] || $ps > [dict get $latency $clock $name]} {
      dict set latency $clock $name $ps
    }
  }
  $paths finish
  if {!$clocked} {
    lappend unclocked $name
  }
}

set failures 0
proc report {item passed detail} {
  global mode corner failures
  if {!$passed} {
    incr failures
  }
  puts [format "%s %s %s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $mode $corner $item $detail]
}

# pins of one clock whose names match keep and not drop
proc members {clock keep {drop ^$}} {
  global latency
  set found {}
  if {[dict exists $latency $clock]} {
    dict for {name ps} [dict get $latency $clock] {
      if {[regexp $keep $name] && ![regexp $drop $name]} {
        dict set found $name $ps
      }
    }
  }
  return $found
}

proc extremes {pins} {
  set low ""
  set high ""
  dict for {name ps} $pins {
    if {$low eq "" || $ps < [dict get $pins $low]} {
      set low $name
    }
    if {$high eq "" || $ps > [dict get $pins $high]} {
      set high $name
    }
  }
  return [list $low $high]
}

# domains of each mode
# The sample clock is measured from its afe pin through the switch and the test mux. The switch's own flip-flops
# run on the raw afe clocks ahead of the mux, so they are no sinks of the sample tree.
switch $mode {
  func_a {set domains {core_clk core_clk ^$ aclk aclk ^$ sample afe_a ^u_switch/}}
  func_b {set domains {core_clk core_clk ^$ aclk aclk ^$ sample afe_b ^u_switch/}}
  scan_shift {set domains {scan_clk scan_clk ^$}}
  default {error "unknown mode $mode"}
}

foreach {domain clock drop} $domains {
  set pins [members $clock .* $drop]
  if {![dict size $pins]} {
    report "$domain sinks" 0 "$clock reaches no register"
    continue
  }
  lassign [extremes $pins] low high
  set insertion [dict get $pins $high]
  set skew [expr {$insertion - [dict get $pins $low]}]
  report "$domain insertion" [expr {$insertion <= [dict get $limits insertion]}] \
    [format "%.1f ps (limit %s) at %s, %d sinks" $insertion [dict get $limits insertion] $high [dict size $pins]]
  report "$domain skew" [expr {$skew <= [dict get $limits skew]}] \
    [format "%.1f ps (limit %s), %.1f ps at %s to %.1f ps" $skew [dict get $limits skew] \
       [dict get $pins $low] $low $insertion]
}

# aclk against core_clk where the bus slave meets the register file, in the mission modes
if {$mode ne "scan_shift"} {
  set bus [members aclk ^u_axi_slave/]
  set core [members core_clk ^u_csr/]
  if {![dict size $bus] || ![dict size $core]} {
    report "aclk to core_clk" 0 "[dict size $bus] bus slave and [dict size $core] register file sinks"
  } else {
    lassign [extremes $bus] bus_low bus_high
    lassign [extremes $core] core_low core_high
    set bus_range [list [dict get $bus $bus_low] [dict get $bus $bus_high]]
    set core_range [list [dict get $core $core_low] [dict get $core $core_high]]
    set worst [expr {max([lindex $bus_range 1] - [lindex $core_range 0], [lindex $core_range 1] - [lindex $bus_range 0])}]
    report "aclk to core_clk" [expr {$worst <= [dict get $limits crossing]}] \
      [format "%.1f ps worst pair (limit %s), aclk %.1f to %.1f ps at %d bus slave sinks, core_clk %.1f to %.1f ps at %d register file sinks" \
         $worst [dict get $limits crossing] {*}$bus_range [dict size $bus] {*}$core_range [dict size $core]]
  }
}

set detail "[llength $unclocked] register or memory clock pins without a propagated clock"
if {[llength $unclocked]} {
  append detail ", as [join [lrange $unclocked 0 2] {, }]"
}
report "clocked sinks" [expr {![llength $unclocked]}] $detail
exit [expr {$failures ? 1 : 0}]
