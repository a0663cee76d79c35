# Retired: flow/eco_measure.tcl of the sixteenth run, as at commit 969faec, where 'make eco' runs it (its tree step
# follows the latest sink's path alone). No target or CI step reads this copy.
# Routed ECO, first step, in a mission mode (ECO_FUNC_MODE) on the routed database's extracted parasitics.
# First the core_clk tree's latest arrival is brought down by resizing buffers on its path (below). Then the
# ranges of the register file's core_clk arrivals (u_csr) and the bus slave's aclk arrivals (u_axi_slave),
# late arrivals at each corner, go to 5_3_eco_aclk.txt for the shift-mode session of flow/eco.tcl, which sets
# the aclk delay buffers by them. The resized database goes to 5_3_eco_tree.odb and the
# resized cells' names to 5_3_eco_resized.txt, for flow/eco.tcl to place and route.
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

# connections of the routed nets, for flow/eco.tcl to find the nets that the ECO changes
proc net_connections {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend ends "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend ends [$bterm getName]
  }
  return [lsort $ends]
}
set file [open $out/5_3_eco_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  puts $file [list [$net getName] [net_connections $net]]
}
close $file
read_spef -corner slow $out/5_2_route.spef
read_spef -corner fast $out/5_2_route.spef
set ::clock_tree_built 1
read_sdc constraints/$::env(ECO_FUNC_MODE).sdc
set_propagated_clock [all_clocks]
source flow/trunk.tcl
set block [ord::get_db_block]
sta::worst_slack_cmd max

# core_clk tree on the extracted parasitics
# The tree stage balances the trunk's taps, and the builder the branches below each tap, on the placement
# estimate, which reads them otherwise than extraction does. In the seventh run the taps' mean arrivals lay
# from 318 to 344 ps at the slow corner, and the latest sinks (374 ps, over the limit of 350) lay below the
# tap that the estimate had given a delay buffer. Here, move by move, the path of the latest core_clk sink is
# made faster until it lies within ECO_TREE_TARGET_PS: a delay buffer on it (the trunk's tap delay buffers,
# the builder's delaybuf cells) is taken out, or a buffer on it is made one or two sizes larger, whichever
# lowers the latest arrival most. A move
# stands if it lowers the latest arrival by 1 ps at least, keeps the skew within ECO_TREE_SKEW_PS, and keeps
# the mode's worst setup and hold slack at or above the lower of their value before and ECO_TREE_SETUP_PS
# and ECO_TREE_HOLD_PS. Hold from core_clk to core_clk is not bounded here (set false for hold in this session
# only): flow/eco.tcl repairs it on the same tree, which scan_clk drives in shift below the test mux, with
# scan_en free so that both the functional and the scan inputs are timed.
# A resize keeps nets, wires and their extracted parasitics, so it is timed as it will be routed, up to the
# cell's new place. Taking a buffer out joins its loads to its input net, whose extracted parasitics then
# lack their wire: a removal is chosen by its predicted gain (the buffer's own delay taken off every sink
# below it), timed after, and undone if it breaks a bound; undoing it brings back the buffer and its net by
# name and reads the parasitics again. Global routes of the changed nets are made again here.
set tree_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
  BUFx24_ASAP7_75t_SL}
set tree_delay_buffers {^(core_clk_tap_[0-9]+_delay_[0-9]+|delaybuf_[0-9]+_core_clk)$}
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks core_clk]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set leaf_taps [trunk_leaf_taps]
set tree_sinks {}
foreach pin [all_registers -clock_pins] {
  if {[dict exists $leaf_taps [sta::sta_to_db_pin $pin]]} {
    lappend tree_sinks $pin
  }
}
puts "ECO tree: [llength $tree_sinks] register and memory clock pins below the core_clk taps"

# late arrival at the slow corner of every sink below the taps, by odb terminal
proc tree_arrivals {} {
  global tree_sinks
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $tree_sinks {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    dict set arrivals [sta::sta_to_db_pin $pin] [expr {[$path arrival] * 1e12}]
  }
  if {![dict size $arrivals]} {
    error "no clocked sink below the core_clk taps"
  }
  return $arrivals
}

# earliest and latest arrival and the latest sink; with a removal's sinks and gain, as predicted
proc tree_spread {arrivals {below {}} {gain 0.0}} {
  set low ""
  set high ""
  set latest ""
  dict for {iterm ps} $arrivals {
    if {[dict exists $below $iterm]} {
      set ps [expr {$ps - $gain}]
    }
    if {$low eq "" || $ps < $low} {
      set low $ps
    }
    if {$high eq "" || $ps > $high} {
      set high $ps
      set latest $iterm
    }
  }
  return [list $low $high $latest]
}

proc worst_slacks {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

proc arrival_at {inst pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins [$inst getName]/$pin] vertices] 0] rise max]
  return [expr {[$path arrival] * 1e12}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# buffers on the clock path of a sink, up to and including its tap
proc tree_path_buffers {iterm} {
  set found {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      # clock gates are passed; their clock input leads on up
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm CLK]
        continue
      }
      break
    }
    lappend found $inst
    if {[regexp {^core_clk_tap_[0-9]+$} [$inst getName]]} break
    set iterm [$inst findITerm A]
  }
  return $found
}

proc remove_tree_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [iterm_name $iterm]
    }
  }
  set record [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus] [$input getName] [$output getName] $loads]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $record
}

proc restore_tree_buffer {record} {
  global out
  lassign $record name master location orient status input_name output_name loads
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # the orientation goes first, since setOrient moves a flipped cell's origin by its height
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$inst findITerm A] connect [$block findNet $input_name]
  [$inst findITerm Y] connect $output
  foreach load $loads {
    set slash [string last / $load]
    set iterm [[$block findInst [string range $load 0 [expr {$slash - 1}]]] findITerm [string range $load [expr {$slash + 1}] end]]
    $iterm disconnect
    $iterm connect $output
  }
  read_spef -corner slow $out/5_2_route.spef
  read_spef -corner fast $out/5_2_route.spef
}

set arrivals [tree_arrivals]
lassign [tree_spread $arrivals] low high latest
lassign [worst_slacks] setup_before hold_before
set setup_floor [expr {min($setup_before, $::env(ECO_TREE_SETUP_PS))}]
set hold_floor [expr {min($hold_before, $::env(ECO_TREE_HOLD_PS))}]
puts [format "ECO tree: core_clk sinks %.1f to %.1f ps (skew %.1f), latest %s; setup %.1f ps, hold %.1f ps" \
  $low $high [expr {$high - $low}] [iterm_name $latest] $setup_before $hold_before]
set resized {}
set removed {}
set refused {}
for {set move 0} {$move < $::env(ECO_TREE_MOVES)} {incr move} {
  if {$high <= $::env(ECO_TREE_TARGET_PS)} {
    puts [format "ECO tree: latest arrival %.1f ps, within %s ps" $high $::env(ECO_TREE_TARGET_PS)]
    break
  }
  set best ""
  foreach inst [tree_path_buffers $latest] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    # taken out, by prediction
    if {[regexp $tree_delay_buffers $name] && $name ni $refused} {
      set gain [expr {[arrival_at $inst Y] - [arrival_at $inst A]}]
      set below {}
      foreach leaf [trunk_leaves [[$inst findITerm Y] getNet]] {
        dict set below $leaf 1
      }
      lassign [tree_spread $arrivals $below $gain] try_low try_high
      puts [format "ECO tree:   try %s out: %.1f ps off %d sinks, predicted %.1f to %.1f ps" $name $gain \
        [dict size $below] $try_low $try_high]
      if {$try_high <= $high - 1.0 && $try_high - $try_low <= $::env(ECO_TREE_SKEW_PS)} {
        if {$best eq "" || $try_high < [lindex $best 2]} {
          set best [list $inst remove $try_high $master]
        }
      }
    }
    # one or two sizes larger, timed
    set index [lsearch -exact $tree_sizes $master]
    if {$index < 0} continue
    foreach larger [lrange $tree_sizes [expr {$index + 1}] [expr {$index + 2}]] {
      replace_cell [get_cells $name] $larger
      lassign [tree_spread [tree_arrivals]] try_low try_high
      lassign [worst_slacks] try_setup try_hold
      replace_cell [get_cells $name] $master
      puts [format "ECO tree:   try %s %s: sinks %.1f to %.1f ps, setup %.1f ps, hold %.1f ps" $name $larger \
        $try_low $try_high $try_setup $try_hold]
      if {$try_high > $high - 1.0 || $try_high - $try_low > $::env(ECO_TREE_SKEW_PS)} continue
      if {$try_setup < $setup_floor || $try_hold < $hold_floor} continue
      if {$best eq "" || $try_high < [lindex $best 2]} {
        set best [list $inst $larger $try_high $master]
      }
    }
  }
  if {$best eq ""} {
    puts "ECO tree: no move on the latest sink's path lowers it within the bounds"
    break
  }
  lassign $best inst change
  set name [$inst getName]
  if {$change eq "remove"} {
    set record [remove_tree_buffer $inst]
    set arrivals [tree_arrivals]
    lassign [tree_spread $arrivals] try_low try_high
    lassign [worst_slacks] try_setup try_hold
    if {$try_high > $high - 1.0 || $try_high - $try_low > $::env(ECO_TREE_SKEW_PS) || $try_setup < $setup_floor \
        || $try_hold < $hold_floor} {
      puts [format "ECO tree: %s out gives sinks %.1f to %.1f ps, setup %.1f ps, hold %.1f ps: put back" \
        $name $try_low $try_high $try_setup $try_hold]
      restore_tree_buffer $record
      lappend refused $name
      set arrivals [tree_arrivals]
      continue
    }
    lappend removed $name
    set change out
  } else {
    replace_cell [get_cells $name] $change
    if {$name ni $resized} {
      lappend resized $name
    }
    set arrivals [tree_arrivals]
    set change "[lindex $best 3] to $change"
  }
  lassign [tree_spread $arrivals] low high latest
  lassign [worst_slacks] setup hold
  puts [format "ECO tree: %s %s; sinks %.1f to %.1f ps (skew %.1f), latest %s; setup %.1f ps, hold %.1f ps" \
    $name $change $low $high [expr {$high - $low}] [iterm_name $latest] $setup $hold]
}
set kept {}
foreach name $resized {
  if {$name ni $removed} {
    lappend kept $name
  }
}
set resized $kept
puts "ECO tree: [llength $resized] buffers resized, [llength $removed] taken out: $resized $removed"
global_route -end_incremental
write_db $out/5_3_eco_tree.odb
set file [open $out/5_3_eco_resized.txt w]
puts $file [join [concat $resized $removed] \n]
close $file

# late clock arrival of every register clock pin whose name matches pattern, at one corner, in ps
proc corner_arrivals {pattern corner} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $pattern $name]} continue
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \S+ \(clock prop\)} [$path tag] -> tag_corner]} continue
      if {$tag_corner ne $corner} continue
      set ps [expr {[$path arrival] * 1e12}]
      if {![dict exists $found $name] || $ps > [dict get $found $name]} {
        dict set found $name $ps
      }
    }
    $paths finish
  }
  if {![dict size $found]} {
    error "no clocked register matches $pattern at the $corner corner"
  }
  return $found
}
# late rising arrival at one pin at one corner, in ps
proc pin_arrival {name corner} {
  set arrival ""
  set paths [[lindex [[get_pins $name] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) } [$path tag] -> tag_corner] || $tag_corner ne $corner} continue
    set ps [expr {[$path arrival] * 1e12}]
    if {$arrival eq "" || $ps > $arrival} {
      set arrival $ps
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "no arrival at $name at the $corner corner"
  }
  return $arrival
}
proc value_range {values} {
  set values [lsort -real [dict values $values]]
  return [list [lindex $values 0] [lindex $values end]]
}

# aclk against core_clk at both corners
# The register file's and the bus slave's arrival ranges go to 5_3_eco_aclk.txt at each corner, with the
# delay of one step there: ECO_BALANCE_STEP_PS at the slow corner (a buffer put beside the aclk test mux
# routed 21.5 ps in the twelfth run, where the tree stage's own delay buffers, on longer wires, read 26.3 ps),
# scaled to the fast corner by the tree stage's delay buffers' fast-to-slow ratio (16.1 to 26.3 ps there), or
# by the bus slave's latency if the tree stage put none. flow/eco.tcl
# chooses its delay steps on both corners: in the twelfth run a step decided on the slow corner's middles left
# aclk against core_clk at 29.0 ps there and 44.2 ps at the fast corner, over the limit of 40, since the
# register file's arrivals spread 33.5 ps at the fast corner against the bus slave's 5.8 ps.
set lines {}
foreach corner {slow fast} {
  lassign [value_range [corner_arrivals u_csr/* $corner]] core_low core_high
  lassign [value_range [corner_arrivals u_axi_slave/* $corner]] bus_low bus_high
  set delays {}
  foreach inst [$block getInsts] {
    if {![string match aclk_delay_* [$inst getName]]} continue
    set name [$inst getName]
    set from [pin_arrival $name/A $corner]
    set to [pin_arrival $name/Y $corner]
    lappend delays [expr {$to - $from}]
  }
  if {$corner eq "slow"} {
    set step [expr {double($::env(ECO_BALANCE_STEP_PS))}]
    set slow_delays $delays
    set slow_bus_sum [expr {$bus_low + $bus_high}]
  } elseif {[llength $delays]} {
    set step [expr {$::env(ECO_BALANCE_STEP_PS) * [tcl::mathop::+ {*}$delays] / [tcl::mathop::+ {*}$slow_delays]}]
  } else {
    set step [expr {$::env(ECO_BALANCE_STEP_PS) * ($bus_low + $bus_high) / $slow_bus_sum}]
  }
  puts [format "ECO %s %s: core_clk %.1f to %.1f ps at the register file, aclk %.1f to %.1f ps at the bus slave; the tree stage's %d aclk delay buffers %s ps; one step taken as %.1f ps" \
    $::env(ECO_FUNC_MODE) $corner $core_low $core_high $bus_low $bus_high [llength $delays] \
    [lmap delay $delays {format %.1f $delay}] $step]
  lappend lines [format "%s %.2f %.2f %.2f %.2f %.2f" $corner $core_low $core_high $bus_low $bus_high $step]
}
set file [open $out/5_3_eco_aclk.txt w]
puts $file [join $lines \n]
close $file
