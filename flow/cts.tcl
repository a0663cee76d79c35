set out $::env(FLOW_DIR)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $out/3_place.odb
set sdc constraints/$::env(REPAIR_MODE).sdc
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers $::env(CLOCK_TREE_LAYERS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
source flow/trunk.tcl

# memories off the tree
# The builder would put every memory on a macro tree of its own, clocked well ahead of the registers.
# Their clock pins are cut here and hung back on the register tree once it stands.
set block [ord::get_db_block]
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $::env(MACRO_CLOCK_PINS)} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} {
        lappend memory_pins $iterm $load
      }
    }
    $iterm disconnect
  }
}

# clock gates split by location
# Below each tap the builder pads every branch to the latency of its deepest one, and the deepest are the trees
# of the clock gates with the most registers (u_solver/pipe_clock: 561). A gate with more than
# ICG_SPLIT_SINKS registers is copied, the copies sharing its clock, enable and test enable, and its
# registers are shared out among them in slices of equal count along x, each copy at its slice's centre.
if {$::env(ICG_SPLIT_SINKS) > 0} {
  set split 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list [lindex [$iterm getAvgXY] 1] $iterm]
      }
    }
    set count [llength $sinks]
    set parts [expr {int(ceil($count / double($::env(ICG_SPLIT_SINKS))))}]
    if {$parts < 2} continue
    set sinks [lsort -integer -index 0 $sinks]
    for {set part 1} {$part < $parts} {incr part} {
      set name [$inst getName]_split_$part
      set copy [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      set first [expr {$part * $count / $parts}]
      set last [expr {($part + 1) * $count / $parts - 1}]
      set xs 0.0
      set ys 0.0
      foreach pair [lrange $sinks $first $last] {
        set iterm [lindex $pair 1]
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        $iterm disconnect
        $iterm connect $net
      }
      set n [expr {$last - $first + 1}]
      $copy setLocation [expr {round($xs / $n)}] [expr {round($ys / $n)}]
      $copy setPlacementStatus PLACED
    }
    # the original keeps the first slice and moves to its centre
    set xs 0.0
    set ys 0.0
    set last [expr {$count / $parts - 1}]
    foreach pair [lrange $sinks 0 $last] {
      lassign [lrange [[lindex $pair 1] getAvgXY] 1 2] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    $inst setLocation [expr {round($xs / ($last + 1))}] [expr {round($ys / ($last + 1))}]
    puts [format "%s: %d registers, split in %d" [$inst getName] $count $parts]
    incr split
  }
  puts "clock gates split: $split"
  detailed_placement
}

# core_clk trunk and the trees below it
# The builder starts from each clock's pin and follows the clock through the test muxes. The trunk's drivers
# are marked as clock buffers already in place, so the builder passes the feed and the spine and makes every
# tree below a tap, with the tap's clock gates and their gated trees, balanced against the tap's free
# registers as in a tree of its own (flow/trunk.tcl). Without the trunk (CORE_CLK_TRUNK = 0) the stock
# builder makes every tree from its root, gated branches included.
set trunk [expr {$::env(CORE_CLK_TRUNK) == 1}]
if {$trunk} {
  build_core_clk_trunk
  build_scan_clk_root
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets {*}$::env(CTS_ARGS)
if {$trunk} {
  trunk_restore
  trunk_skip_first_stage
}

# test mux mode inverters
# The builder moves a tree's root driver, the test mux's AND-OR gate, to the root of the tree it builds,
# and leaves the gate's scan_mode inverter behind: in the third routed run core_clk's gate stood 166 um
# from the west pins, where its INVx1 drove that wire at 0.49 ns. core_clk's gate now drives the trunk
# and stays; aclk's and the sample clock's are still moved. Each inverter follows its gate.
foreach inst [$block getInsts] {
  if {![string match {*_test_mux*u_mode_inv} [$inst getName]]} continue
  set mux [$block findInst [string map {u_mode_inv u_mux} [$inst getName]]]
  $inst setLocation {*}[$mux getLocation]
}

# memories back on the tree
proc register_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# A memory clock pin loads 25 fF, which would spoil the slew of a register leaf. Each memory gets a leaf
# buffer of its own instead, fed from the same net as the nearest register leaf buffer and placed at the
# memory's clock pin. Placed beside that leaf buffer, up to 65 um away, its wire to the pin came to 54 ps and a
# slew of 123 ps in the fifth routed run, the latest core_clk arrival of the block.
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set count 0
foreach {pin root} $memory_pins {
  lassign [lrange [$pin getAvgXY] 1 2] x y
  set nearest ""
  foreach leaf [register_leaves [$root getNet]] {
    set leaf_driver [driver $leaf]
    lassign [lrange [$leaf_driver getAvgXY] 1 2] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest [$leaf_driver getInst]
      set best $distance
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$count]
  set net [odb::dbNet_create $block clknet_memory_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # beside the pin, outside the memory's halo, on the side of the memory where the pin lies
  set box [[$pin getInst] getBBox]
  set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set buffer_x [expr {[$box xMin] - $halo - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $halo}]
  }
  $buffer setLocation $buffer_x [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s: buffer at the pin, fed with %s, %.1f um away" [[$pin getInst] getName] [[$pin getMTerm] getName] [$nearest getName] \
    [expr {$best / double([$block getDbUnitsPerMicron])}]]
  incr count
}
detailed_placement
write_db $out/4_1_tree.odb

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# taps against each other
# Each tap's tree comes out with its own latency. Read with the trunk's own wire (flow/trunk.tcl), the mean
# latency below each tap is brought to that of the latest: delay buffers after a tap while it lies more than
# TRUNK_BALANCE_HALF_STEP_PS ahead, then the size of the tap buffer (TRUNK_TAP_SIZES) that brings it closest.
set corrections {}
set leaf_taps {}
if {$trunk} {
  set corrections [trunk_corrections]
  set leaf_taps [trunk_leaf_taps]
  set latest [tcl::mathfunc::max {*}[dict values [trunk_tap_latencies $corrections $leaf_taps]]]
  for {set i 0} {$i < 20} {incr i} {
    set means [trunk_tap_latencies $corrections $leaf_taps]
    set inserted 0
    dict for {tap ps} $means {
      puts [format "%s: mean latency below it %.1f ps, %.1f ps ahead of the latest" $tap $ps [expr {$latest - $ps}]]
      if {$latest - $ps > $::env(TRUNK_BALANCE_HALF_STEP_PS)} {
        set inst [$block findInst $tap]
        set xy [lmap value [$inst getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
        insert_buffer -net [get_full_name [get_nets -of_objects [get_pins $tap/Y]]] \
          -buffer_cell $::env(TRUNK_DELAY_BUFFER) -location $xy -buffer_name ${tap}_delay_$i -net_name ${tap}_delay_net_$i
        set inserted 1
      }
    }
    if {!$inserted} break
    estimate_parasitics -placement
  }
  dict for {tap ps} [trunk_tap_latencies $corrections $leaf_taps] {
    set gap [expr {$latest - $ps}]
    set best [get_property [get_cells $tap] ref_name]
    if {$gap > 3.0} {
      foreach size [lrange $::env(TRUNK_TAP_SIZES) 1 end] {
        replace_cell [get_cells $tap] $size
        estimate_parasitics -placement
        set next [expr {$latest - [dict get [trunk_tap_latencies $corrections $leaf_taps] $tap]}]
        if {abs($next) < abs($gap)} {
          set gap $next
          set best $size
        }
      }
      replace_cell [get_cells $tap] $best
    }
    puts [format "%s: %s, %.1f ps ahead of the latest" $tap $best $gap]
  }
  estimate_parasitics -placement
}

# aclk against core_clk
# Both trees are built alone, so aclk comes out far shorter. Buffers at the aclk root close the gap
# at the registers that talk across, the bus slave and the register file; with the trunk, core_clk is read
# with the trunk's own wire. The placement estimate does not read the gap as extraction does after routing
# (flow/config.mk), so the gap is brought to ACLK_BALANCE_PS on the estimate, not to zero: a buffer is
# added while the gap lies more than half a buffer (ACLK_BALANCE_HALF_STEP_PS) above it.
set aclk_mux [$block findInst {u_aclk_test_mux\/u_mux}]
set dbu [$block getDbUnitsPerMicron]
set aclk_xy [lmap value [lrange [[$aclk_mux findITerm Y] getAvgXY] 1 2] {expr {$value / double($dbu)}}]
for {set i 0} {$i < 20} {incr i} {
  set gap [expr {[trunk_mean_latency u_csr/* $corrections $leaf_taps] - [trunk_mean_latency u_axi_slave/*]}]
  puts [format "core_clk behind aclk by %.1f ps (aim %s ps)" $gap $::env(ACLK_BALANCE_PS)]
  if {$gap < $::env(ACLK_BALANCE_PS) + $::env(ACLK_BALANCE_HALF_STEP_PS)} break
  set root [get_full_name [get_nets -of_objects [get_pins u_aclk_test_mux/u_mux/Y]]]
  insert_buffer -net $root -buffer_cell $::env(ACLK_DELAY_BUFFER) -location $aclk_xy \
    -buffer_name aclk_delay_$i -net_name aclk_delay_net_$i
  estimate_parasitics -placement
}

detailed_placement
write_db $out/4_2_balance.odb

# electrical and timing repair, slow and fast
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $out/4_1_cts.odb
