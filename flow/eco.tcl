# Routed ECO on the extracted parasitics of the routed database, from the database that flow/eco_measure.tcl
# wrote with the core_clk tree's latest path made faster. First aclk is brought to core_clk by the delay
# buffers after its test mux, from the ranges that flow/eco_measure.tcl read in a mission mode at both corners. Then, in one mode
# (ECO_MODE), in shift, the aclk and sample trees are brought to the mean latency of all scan_clk registers by
# the delay buffers on their test muxes' scan inputs, slew is repaired, and hold is repaired where it lies
# under ECO_HOLD_MARGIN_PS. Only the new and resized cells are placed. In a new session the router routed
# every net again over the wires in place (670,770 violations at 30% of its first pass on the fifth run's
# database). Inside the session that holds the global router's state it keeps them: -end_incremental takes
# out the wires of the nets that the ECO changed, but in the twelfth run the first pass over the kept wires
# left 1,559 violations at the pace of a whole route, and the third stopped on DRT-1231. With ECO_REROUTE = all, every signal net's wires are taken out and the block is routed
# again along its global routes, which are kept; with changed, only the nets whose connections differ from
# the routed database lose theirs. With nothing to repair the routed database passes unchanged.
set out $::env(FLOW_DIR)
file delete -force $out/5_3_eco_drc.rpt
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $out/5_3_eco_tree.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
read_spef -corner slow $out/5_2_route.spef
read_spef -corner fast $out/5_2_route.spef

# OpenSTA holds one mode at a time; sign-off judges the others on the result. In shift the scan_en case is
# lifted, as in the tree stage, so that the gated registers are clocked.
set ::clock_tree_built 1
read_sdc constraints/$::env(ECO_MODE).sdc
if {$::env(ECO_MODE) eq "scan_shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
source flow/trunk.tcl

# connections of a net, as flow/eco_measure.tcl writes them for the routed database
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
# edited nets on the placement estimate
# OpenSTA times a pin that joins an extracted net, and every new net, with no wire: in the thirteenth run the
# aclk tree read 335.7 ps here in shift after its scan-input buffers were moved, and 369.6 ps at sign-off.
# Each net whose pins differ from the routed database's gets the placement estimate, with the tree stage's
# clock wire, and the others keep their extracted wire. The repairs below estimate the nets that they change
# in the same way.
set_wire_rc -clock -layers $::env(CLOCK_TREE_LAYERS)
est::set_parasitics_src placement
proc connection_pins {connections} {
  return [lsort [lmap end $connections {lindex $end 0}]]
}
set file [open $out/5_3_eco_nets.txt]
set extracted_pins {}
foreach line [split [string trim [read $file]] \n] {
  dict set extracted_pins [lindex $line 0] [connection_pins [lindex $line 1]]
}
close $file
proc estimate_edited_nets {} {
  global block extracted_pins
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [connection_pins [net_connections $net]]
    if {[dict exists $extracted_pins $name] && [dict get $extracted_pins $name] eq $pins} continue
    est::estimate_parasitic_net [sta::find_net $name]
    dict set extracted_pins $name $pins
    incr count
  }
  sta::delays_invalid
  return $count
}
puts "ECO: [estimate_edited_nets] nets changed by the tree edits on the placement estimate"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
# clock buffers resized in flow/eco_measure.tcl are placed again with the new cells
set file [open $out/5_3_eco_resized.txt]
set tree_resized [split [string trim [read $file]] \n]
close $file
set changed [llength $tree_resized]

# detours in the core_clk tree
# The builder places some of its buffers and the clock gates' copies off the line between their driver and the
# registers they drive, tens of um at most. Each buffer and clock gate below the taps whose input pin lies more
# than ECO_TREE_DETOUR_UM off the box spanned by its driver's pin and the centre of its loads (the length that
# the detour adds to the two nets) is moved into that box by the shortest move, which shortens both nets; the
# leaves go first, so that a cell above them moves against their new places. A buffer is moved by taking it out
# and putting the same cell back at the new place on the same loads, since the estimate of a register clock net
# stops with a segmentation fault until the resizer has inserted a buffer in the session; a clock gate is
# moved in place.
set dbu [$block getDbUnitsPerMicron]
set tree_cells {}
set queue {}
foreach inst [$block getInsts] {
  if {[regexp {^core_clk_tap_[0-9]+$} [$inst getName]]} {
    lappend queue [[$inst findITerm Y] getNet]
  }
}
set seen {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    if {[$output getNet] eq "NULL"} continue
    lappend tree_cells [list [$inst getName] [[$iterm getMTerm] getName] [[$output getMTerm] getName]]
    lappend queue [$output getNet]
  }
}
set detours 0
foreach cell [lreverse $tree_cells] {
  lassign $cell name input_pin output_pin
  set inst [$block findInst $name]
  if {[$inst isFixed]} continue
  set input [$inst findITerm $input_pin]
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [[[$inst findITerm $output_pin] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend loads $iterm
  }
  if {![llength $loads]} continue
  set load_x [expr {$sum_x / [llength $loads]}]
  set load_y [expr {$sum_y / [llength $loads]}]
  lassign [lrange [[[$input getNet] getFirstOutput] getAvgXY] 1 2] driver_x driver_y
  lassign [lrange [$input getAvgXY] 1 2] pin_x pin_y
  set detour [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y) + abs($pin_x - $load_x) \
    + abs($pin_y - $load_y) - abs($driver_x - $load_x) - abs($driver_y - $load_y)) / double($dbu)}]
  if {$detour <= $::env(ECO_TREE_DETOUR_UM)} continue
  set new_x [expr {min(max($pin_x, min($driver_x, $load_x)), max($driver_x, $load_x))}]
  set new_y [expr {min(max($pin_y, min($driver_y, $load_y)), max($driver_y, $load_y))}]
  lassign [$inst getLocation] x y
  set x [expr {$x + $new_x - $pin_x}]
  set y [expr {$y + $new_y - $pin_y}]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    lappend tree_resized $name
    set moved $name
  } else {
    set input_net [$input getNet]
    set output_net [[$inst findITerm $output_pin] getNet]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    insert_buffer -load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
      -buffer_cell $master -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name detour_eco_$detours -net_name detour_eco_net_$detours
    set moved [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
    set moved "[$moved getName] (was $name)"
  }
  puts [format "ECO: %s moved %.1f um off a detour of %.1f um" $moved \
    [expr {(abs($new_x - $pin_x) + abs($new_y - $pin_y)) / double($dbu)}] $detour]
  incr detours
  incr changed
}
puts "ECO: $detours tree cells moved off their detours; [estimate_edited_nets] edited nets on the placement estimate"

# takes out the delay buffer that a net alone drives, if its name starts with prefix
proc remove_delay_buffer {net prefix} {
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match ${prefix}* [[[lindex $loads 0] getInst] getName]]} {
    return 0
  }
  set buffer [[lindex $loads 0] getInst]
  set out [[$buffer findITerm Y] getNet]
  set moved {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      lappend moved $iterm
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out
  foreach iterm $moved {
    $iterm connect $net
  }
  return 1
}

# aclk against core_clk in the mission modes
# The tree stage balanced aclk on the placement estimate (flow/cts.tcl). Here whole delay steps are added after
# the aclk test mux, or taken out of the chain that the tree stage built, so that the worst pair of bus slave
# and register file arrivals (the clock report's figure) is least at the worse of the two corners, from the
# ranges and the step delays that flow/eco_measure.tcl read at each corner. These buffers act in every mode, so
# they come before the shift-mode balance below. A step is taken only where it lowers that figure by more than
# 2 ps: a step's routed delay varies (21.7 to 23.3 ps in the fifth run). In the twelfth run a step decided on
# the slow corner's middles left 44.2 ps at the fast corner, over the limit of 40.
set file [open $out/5_3_eco_aclk.txt]
set aclk_ranges {}
foreach line [split [string trim [read $file]] \n] {
  if {![regexp {^(slow|fast) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$} $line -> corner \
        core_low core_high bus_low bus_high step]} {
    error "unreadable line in 5_3_eco_aclk.txt: $line"
  }
  dict set aclk_ranges $corner [list $core_low $core_high $bus_low $bus_high $step]
}
close $file
if {[lsort [dict keys $aclk_ranges]] ne {fast slow}} {
  error "5_3_eco_aclk.txt holds [dict keys $aclk_ranges], not the slow and fast corners"
}
proc aclk_worst_pair {ranges steps} {
  set worst 0.0
  dict for {corner range} $ranges {
    lassign $range core_low core_high bus_low bus_high step
    set shift [expr {$steps * $step}]
    set worst [expr {max($worst, $bus_high + $shift - $core_low, $core_high - $bus_low - $shift)}]
  }
  return $worst
}
set unchanged [aclk_worst_pair $aclk_ranges 0]
set steps 0
set best $unchanged
for {set try -4} {$try <= 4} {incr try} {
  set worst [aclk_worst_pair $aclk_ranges $try]
  puts [format "ECO: %+d aclk delay steps: worst pair %.1f ps over both corners" $try $worst]
  if {$worst < $best || ($worst == $best && abs($try) < abs($steps))} {
    set best $worst
    set steps $try
  }
}
if {$best > $unchanged - 2.0} {
  set steps 0
  set best $unchanged
}
puts [format "ECO: %d aclk delay steps, worst pair %.1f ps predicted over both corners" $steps $best]
set aclk_mux_y [[$block findInst {u_aclk_test_mux\/u_mux}] findITerm Y]
set aclk_xy [lmap value [lrange [$aclk_mux_y getAvgXY] 1 2] {expr {$value / double([$block getDbUnitsPerMicron])}}]
for {set i 0} {$i < abs($steps)} {incr i} {
  if {$steps > 0} {
    insert_buffer -net [get_full_name [get_nets -of_objects [get_pins u_aclk_test_mux/u_mux/Y]]] \
      -buffer_cell $::env(ACLK_DELAY_BUFFER) -location $aclk_xy \
      -buffer_name aclk_delay_eco_$i -net_name aclk_delay_eco_net_$i
  } elseif {![remove_delay_buffer [$aclk_mux_y getNet] aclk_delay]} {
    puts "ECO: no aclk delay buffer left to take out"
    break
  }
  incr changed
}

puts "ECO: [estimate_edited_nets] edited nets on the placement estimate"

# scan_clk straight into the core_clk test mux
# In shift the core_clk tree is reached through the scan_clk root buffer (flow/trunk.tcl), which also drives
# the long feed to the aclk and sample test muxes: in the seventh run the core_clk mux's scan input saw the
# clock 21 ps after the port, and scan_clk's insertion (399 ps) lay that much above core_clk's. The mux beside
# the port takes the clock from the port's own net; the root buffer keeps the feed, and the aclk and sample
# trees are set against the new mean below.
if {$::env(ECO_MODE) eq "scan_shift"} {
  set port_net [[$block findBTerm scan_clk] getNet]
  set core_scan_input [[$block findInst {u_core_test_mux\/u_mux}] findITerm B1]
  if {[$core_scan_input getNet] ne $port_net} {
    $core_scan_input disconnect
    $core_scan_input connect $port_net
    puts "ECO: u_core_test_mux/u_mux/B1 on the scan_clk port's net"
    incr changed
    puts "ECO: [estimate_edited_nets] edited nets on the placement estimate"
  }
}

# aclk and sample trees against core_clk in shift
# The tree stage balances the aclk and sample trees in shift on the placement estimate (flow/shift_hold.tcl),
# with delay buffers on each test mux's scan input that act in shift alone. Here the mean latency of the
# aclk registers (u_axi_slave) and of the sample registers (u_wedge_count) is brought to that of all
# scan_clk registers on the routed parasitics, a buffer (ECO_BALANCE_STEP_PS) added or taken out at a time.
if {$::env(ECO_MODE) eq "scan_shift"} {
  proc mean_all {} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if {$path eq "NULL"} continue
      set total [expr {$total + [$path arrival] * 1e12}]
      incr count
    }
    return [expr {$total / $count}]
  }
  # takes out the delay buffer that drives a test mux's scan input
  proc remove_scan_delay {pin prefix} {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![string match ${prefix}_* [$driver getName]]} {
      return 0
    }
    set input [[$driver findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $iterm connect $input
    return 1
  }
  foreach {tree anchor mux prefix} {aclk u_axi_slave/* u_aclk_test_mux scan_aclk_delay
                                     sample u_wedge_count/* u_sample_test_mux scan_sample_delay} {
    set pin [get_pins $mux/u_mux/B1]
    set xy [lmap value [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] \
      {expr {$value / double([$block getDbUnitsPerMicron])}}]
    # A step is taken while the gap exceeds half a step. A routed step (up to 23.3 ps) can exceed the
    # estimate, so a step that carries the gap past zero ends the balance, and is undone where it left the
    # tree further off than before.
    set last_gap ""
    set last_step ""
    for {set i 0} {$i < 10} {incr i} {
      set gap [expr {[mean_all] - [trunk_mean_latency $anchor]}]
      puts [format "ECO: %s registers %.1f ps ahead of the mean of all registers in shift" $tree $gap]
      if {$last_step ne "" && ($gap > 0) != ($last_gap > 0)} {
        if {abs($gap) > abs($last_gap)} {
          if {$last_step eq "in"} {
            remove_scan_delay $pin $prefix
          } else {
            insert_buffer -load_pins $pin -buffer_cell $::env(ACLK_DELAY_BUFFER) -location $xy \
              -buffer_name ${prefix}_eco_$i -net_name ${prefix}_eco_net_$i
          }
          estimate_edited_nets
          puts [format "ECO: the last %s step undone, %.1f ps ahead" $tree \
            [expr {[mean_all] - [trunk_mean_latency $anchor]}]]
        }
        break
      }
      if {$gap > $::env(ECO_BALANCE_STEP_PS) / 2.0} {
        insert_buffer -load_pins $pin -buffer_cell $::env(ACLK_DELAY_BUFFER) -location $xy \
          -buffer_name ${prefix}_eco_$i -net_name ${prefix}_eco_net_$i
        set last_step in
      } elseif {$gap < -$::env(ECO_BALANCE_STEP_PS) / 2.0} {
        if {![remove_scan_delay $pin $prefix]} {
          puts "ECO: no $tree delay buffer left to take out"
          break
        }
        set last_step out
      } else {
        break
      }
      incr changed
      set last_gap $gap
      estimate_edited_nets
    }
    # insertion: the latest scan_clk sink below the mux is brought within ECO_TREE_TARGET_PS by taking delay
    # buffers out, while the tree stays within ECO_TREE_SKEW_PS of the other registers' latest arrival. In the
    # twelfth run the sample tree's latest sink (u_capture2/smp_q[2]) read 350.2 ps at sign-off's slow corner,
    # over the limit of 350, with the tree 7.3 ps behind the mean, inside half a step.
    set below {}
    foreach leaf [trunk_leaves [[sta::sta_to_db_pin [get_pins $mux/u_mux/Y]] getNet]] {
      dict set below $leaf 1
    }
    for {set i 0} {$i < 4} {incr i} {
      sta::worst_slack_cmd max
      set tree_low ""
      set tree_high ""
      set other_high ""
      foreach clock_pin [all_registers -clock_pins] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max]
        if {$path eq "NULL"} continue
        set ps [expr {[$path arrival] * 1e12}]
        if {[dict exists $below [sta::sta_to_db_pin $clock_pin]]} {
          if {$tree_low eq "" || $ps < $tree_low} {
            set tree_low $ps
          }
          if {$tree_high eq "" || $ps > $tree_high} {
            set tree_high $ps
          }
        } elseif {$other_high eq "" || $ps > $other_high} {
          set other_high $ps
        }
      }
      if {$tree_high eq "" || $other_high eq ""} {
        error "ECO: no scan_clk registers found below $mux or outside it"
      }
      puts [format "ECO: %s registers %.1f to %.1f ps in shift, the others' latest %.1f ps" \
        $tree $tree_low $tree_high $other_high]
      if {$tree_high <= $::env(ECO_TREE_TARGET_PS)} break
      if {$other_high - ($tree_low - $::env(ECO_BALANCE_STEP_PS)) > $::env(ECO_TREE_SKEW_PS)} {
        puts "ECO: a $tree delay step out would spread scan_clk beyond $::env(ECO_TREE_SKEW_PS) ps; kept"
        break
      }
      if {![remove_scan_delay $pin $prefix]} {
        puts "ECO: no $tree delay buffer left to take out for insertion"
        break
      }
      estimate_edited_nets
      incr changed
      puts "ECO: one $tree delay step taken out for insertion"
    }
  }
}

# clock pins on the routed parasitics
# repair_design leaves clock nets alone, and the tree builder judged its leaves on the placement estimate. A
# clock pin over ECO_CLOCK_SLEW_PS at the slow corner gets a copy of its leaf driver, driven from the leaf
# driver's own input net, so that its path gains no stage: the copy takes the sinks of the net that lie nearer
# to the far pin than to the driver, and stands at their centre. It is made by the resizer in series and its
# input then moved, since the estimate of a net holding a cell made directly in the database stopped with a
# segmentation fault.
# The router lays leaf clock nets mostly on M2 to M4, where the estimate reads their resistance low: in a trial
# of this ECO a moved leaf net of eight registers, 108 um long (27, 42 and 38 um on M2, M3 and M4), read 57.5 ps
# here and came out at 73.4 ps, its registers 59 to 66 um from the leaf buffer. A register clock pin farther
# than ECO_CLOCK_REACH_UM from the leaf buffer that drives it gets a copy too, whatever its slew reads here.
set dbu [$block getDbUnitsPerMicron]
# distance of a register clock pin from its driver, if a buffer drives it
proc leaf_reach {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0.0
  }
  lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  return [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
for {set i 0} {$i < 20} {incr i} {
  sta::worst_slack_cmd max
  set worst ""
  set worst_ps 0
  set farthest ""
  set farthest_um 0
  foreach clock_pin [all_registers -clock_pins] {
    set ps [get_property $clock_pin slew_max]
    if {$ps > $worst_ps} {
      set worst $clock_pin
      set worst_ps $ps
    }
    set um [leaf_reach [sta::sta_to_db_pin $clock_pin]]
    if {$um > $farthest_um} {
      set farthest $clock_pin
      set farthest_um $um
    }
  }
  puts [format "ECO: worst clock pin slew %.1f ps at %s; farthest clock pin %.1f um from its leaf driver at %s" \
    $worst_ps [get_full_name $worst] $farthest_um [get_full_name $farthest]]
  if {$worst_ps <= $::env(ECO_CLOCK_SLEW_PS)} {
    if {$farthest_um <= $::env(ECO_CLOCK_REACH_UM)} break
    set worst $farthest
  }
  set net [[sta::sta_to_db_pin $worst] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "the clock pin [get_full_name $worst] is not driven by a buffer, which the slew step copies"
  }
  set leaf [$driver getInst]
  set input [[$leaf findITerm A] getNet]
  lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y
  lassign [lrange [[sta::sta_to_db_pin $worst] getAvgXY] 1 2] far_x far_y
  set loads {}
  set xs 0.0
  set ys 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    if {abs($x - $far_x) + abs($y - $far_y) < abs($x - $driver_x) + abs($y - $driver_y)} {
      lappend loads $iterm
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
  }
  # the copy is made by the resizer, in series at first, and its input then moved to the leaf buffer's input net
  insert_buffer -load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
    -buffer_cell [[$leaf getMaster] getName] \
    -location [list [expr {$xs / [llength $loads] / $dbu}] [expr {$ys / [llength $loads] / $dbu}]] \
    -buffer_name clock_slew_eco_$i -net_name clock_slew_eco_net_$i
  set copy [[[[sta::sta_to_db_pin $worst] getNet] getFirstOutput] getInst]
  set copy_input [$copy findITerm A]
  $copy_input disconnect
  $copy_input connect $input
  puts "ECO: [$copy getName], a copy of [$leaf getName] from [$input getName], takes [llength $loads] of its sinks"
  incr changed
  estimate_edited_nets
}

# slew on the routed parasitics
# The placement estimate reads a long net's slew short, so the repair after the tree leaves it: in the seventh
# run the enable of the split solver pipe gates (u_solver/looping, twelve gate copies along 160 um) read
# 0.297 ns there and 0.334 ns on the extracted parasitics, against the limit of 0.32. Slew, capacitance and
# fanout are repaired here on the extracted view, ECO_SLEW_MARGIN percent inside the limit. A resized cell
# is placed again with the new ones.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
puts "ECO: [sta::max_slew_violation_count] pins over their slew limit on the routed parasitics"
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
set resized $tree_resized
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr changed
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
    incr changed
  }
}
puts "ECO: [sta::max_slew_violation_count] pins over their slew limit after repair; resized: $resized"

puts "ECO: [estimate_edited_nets] edited nets on the placement estimate"
set hold_ps [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "ECO %s: worst hold %.1f ps, setup %.1f ps on the routed parasitics (margin %s ps)" \
  $::env(ECO_MODE) $hold_ps [expr {[sta::worst_slack_cmd max] * 1e12}] $::env(ECO_HOLD_MARGIN_PS)]
report_checks -path_delay min -group_path_count 5 -format end

if {!$changed && $hold_ps >= $::env(ECO_HOLD_MARGIN_PS)} {
  puts "ECO: nothing to repair"
  file copy -force $out/5_2_route.odb $out/5_3_eco.odb
  exit
}

# Input ports in shift: the tester's inputs arrive at the mean scan_clk latency (constraints/scan_shift.sdc),
# and after the whole block is routed again sign-off read these paths furthest from this view: in the twelfth
# run scan_in[7] to u_capture0/field_beats[6]/SI came out at +0.7 ps against 12 ps here, and three bus
# address inputs at 4.4 to 6.0 ps, where no register path read under 6.0 ps. The reference register that the
# constraints chose was read before the tree edits above. Their hold is repaired here also against inputs
# arriving ECO_INPUT_HOLD_MARGIN_PS early at the register that sign-off's helper chooses on the edited tree;
# the constraint written out is unchanged.
if {$::env(ECO_MODE) eq "scan_shift"} {
  if {![info exists ::inputs]} {
    error "the scan_shift constraints left no tester input list (inputs) to take the input margin"
  }
  # the reference register is chosen again on the edited tree, as sign-off chooses it on the final database
  sta::worst_slack_cmd max
  set reference [at_mean_arrival scan_clk]
  set_input_delay {*}$reference -min -add_delay [expr {-double($::env(ECO_INPUT_HOLD_MARGIN_PS))}] $::inputs
  puts "ECO: [llength $::inputs] tester inputs timed for hold $::env(ECO_INPUT_HOLD_MARGIN_PS) ps early against\
    [get_full_name [lindex $reference end]]"
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -verbose
report_worst_slack -min
report_worst_slack -max

# only the new cells move, unless they find no room among the others
set new {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getName] ni $resized} {
    if {![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend new [$inst getName]
  }
}
puts "ECO cells: [llength $new]: [lrange $new 0 40]"
set locked [expr {![catch detailed_placement message]}]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus [dict get $before [$inst getName]]
  }
}
if {!$locked} {
  puts "ECO: the new cells found no room with the others held ($message); placed with the others free"
  detailed_placement
}
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $out/5_3_eco_congestion.rpt

# wires to route again
# With ECO_REROUTE = changed only the nets whose connections, or whose cells' masters, places or
# orientations, differ from the routed database lose their wires; with all, every signal net does.
set file [open $out/5_3_eco_nets.txt]
set routed [dict create]
foreach line [split [string trim [read $file]] \n] {
  dict set routed [lindex $line 0] [lindex $line 1]
}
close $file
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {$::env(ECO_REROUTE) eq "changed" && [dict exists $routed $name] \
      && [dict get $routed $name] eq [net_connections $net]} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "ECO: wires of $cleared nets taken out ($::env(ECO_REROUTE))"
set_thread_count $::env(DETAIL_ROUTE_THREADS)
detailed_route -output_drc $out/5_3_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $out/5_3_antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO"
}
write_db $out/5_3_eco.odb
