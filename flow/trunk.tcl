# core_clk trunk
# core_clk enters at the west end and its registers spread over 330 um, so the tree gets a trunk along the
# south band: a buffer beside the test mux drives a feed to the middle of the tap row, where a second
# buffer drives the spine, a row of taps. Every register, clock gate and memory hangs below one tap,
# and the tree builder makes the tree below each tap, gated branches included, from the tap's net. The feed
# and the spine carry a non-default rule of doubled spacing, and on M6 the narrowest width of the kit's width
# table that is at least twice the minimum.
# Settings: TRUNK_TAPS, TRUNK_BUFFER, TRUNK_TAP_BUFFER, TRUNK_LAYER, TRUNK_WIDTH_UM, TRUNK_SPACING_UM,
# TRUNK_RES_PER_UM and TRUNK_CAP_PER_UM (the trunk wire's own RC, in the units of the platform's set_layer_rc).

# leaves of the clock network below a net: register and memory clock pins, found through buffers,
# inverters and clock gates
proc trunk_leaves {net} {
  set leaves {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend leaves $iterm
      }
    }
  }
  return $leaves
}

proc trunk_weighted_median {pairs} {
  # pairs: list of {value weight}
  set pairs [lsort -real -index 0 $pairs]
  set total 0
  foreach pair $pairs {
    incr total [lindex $pair 1]
  }
  set sum 0
  foreach pair $pairs {
    incr sum [lindex $pair 1]
    if {2 * $sum >= $total} {
      return [lindex $pair 0]
    }
  }
  return [lindex $pairs end 0]
}

proc trunk_inst {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Builds the trunk on the core_clk root net (the test mux output) and returns the tap nets.
proc build_core_clk_trunk {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set mux [$block findInst {u_core_test_mux\/u_mux}]
  set root [[$mux findITerm Y] getNet]

  # every load of the root net, weighted by the registers below it
  set loads {}
  set ys {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set weight [trunk_weight $iterm]
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    lappend loads [list $x $y $weight $iterm]
    lappend ys [list $y $weight]
  }

  # the tap row: at the registers' median height, kept in the south half
  set row_y [trunk_weighted_median $ys]
  set half [expr {([$die yMin] + [$die yMax]) / 2}]
  if {$row_y > $half} {
    set row_y $half
  }

  # taps: evenly along the span of the registers (from the 1st to the 99th percentile of their x), each load
  # on the tap of its slice, so that the trees below the taps cover alike wide slices of the block
  set taps $::env(TRUNK_TAPS)
  set xs {}
  foreach load $loads {
    foreach leaf [trunk_leaves_of [lindex $load 3]] {
      lappend xs [lindex [$leaf getAvgXY] 1]
    }
  }
  set xs [lsort -integer $xs]
  set low [lindex $xs [expr {int(0.01 * [llength $xs])}]]
  set high [lindex $xs [expr {int(0.99 * [llength $xs])}]]
  set slice [expr {($high - $low) / double($taps)}]
  set tap_xs {}
  set groups {}
  for {set i 0} {$i < $taps} {incr i} {
    lappend tap_xs [expr {int($low + ($i + 0.5) * $slice)}]
    lappend groups {}
  }
  foreach load $loads {
    set i [expr {int(([lindex $load 0] - $low) / $slice)}]
    set i [expr {min(max($i, 0), $taps - 1)}]
    lset groups $i [concat [lindex $groups $i] [list $load]]
  }

  # buffers
  lassign [$mux getLocation] mux_x mux_y
  set west [trunk_inst $block $::env(TRUNK_BUFFER) core_clk_trunk_west $mux_x $mux_y]
  set centre_x [expr {([lindex $tap_xs 0] + [lindex $tap_xs end]) / 2}]
  set centre [trunk_inst $block $::env(TRUNK_SPINE_BUFFER) core_clk_trunk_centre $centre_x $row_y]
  # The tree builder passes a net whose driver is one of its own buffers (source TIMING, a master on its
  # list), so the spine is not buffered again; the taps stay netlist cells, and their nets get the trees.
  $centre setSourceType TIMING

  # nets
  foreach load $loads {
    [lindex $load 3] disconnect
  }
  [$west findITerm A] connect $root
  set feed [trunk_net $block core_clk_trunk_feed]
  [$west findITerm Y] connect $feed
  [$centre findITerm A] connect $feed
  set spine [trunk_net $block core_clk_trunk_spine]
  [$centre findITerm Y] connect $spine
  set tap_nets {}
  set trunk_insts [list $west $centre]
  foreach group $groups tap_x $tap_xs {
    set i [llength $tap_nets]
    set tap [trunk_inst $block $::env(TRUNK_TAP_BUFFER) core_clk_tap_$i $tap_x $row_y]
    [$tap findITerm A] connect $spine
    set net [trunk_net $block core_clk_tap_net_$i]
    [$tap findITerm Y] connect $net
    foreach load $group {
      [lindex $load 3] connect $net
    }
    lappend tap_nets [$net getName]
    lappend trunk_insts $tap
    set leaves 0
    foreach load $group {
      incr leaves [lindex $load 2]
    }
    puts [format "core_clk tap %d at (%.1f, %.1f) um: %d loads, %d registers and gates below" $i \
      [expr {$tap_x / double($dbu)}] [expr {$row_y / double($dbu)}] [llength $group] $leaves]
  }
  puts [format "core_clk trunk: feed from (%.1f, %.1f) to (%.1f, %.1f) um, spine %.1f to %.1f um" \
    [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}] [expr {$centre_x / double($dbu)}] \
    [expr {$row_y / double($dbu)}] [expr {[lindex $tap_xs 0] / double($dbu)}] [expr {[lindex $tap_xs end] / double($dbu)}]]

  # The trunk's buffers are legalized where they stand and then held in place.
  detailed_placement
  foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
  }
  return $tap_nets
}

# leaves below a load of the root net: the register itself, or those below a clock gate or buffer
proc trunk_leaves_of {iterm} {
  set inst [$iterm getInst]
  if {[regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
    set leaves {}
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set leaves [concat $leaves [trunk_leaves [$out getNet]]]
      }
    }
    return $leaves
  }
  return [list $iterm]
}

# The tree builder's own repairs and latency balancing work on the trunk too: it put a repeater in the feed
# and strung delay buffers between the spine and the taps, most of them beside the centre buffer, so that
# the taps no longer hung on the spine. Those cells are taken out again and every tap and the centre buffer
# are put back on the spine and the feed; the taps are balanced after their own buffers instead (flow/cts.tcl).
proc trunk_restore {} {
  set block [ord::get_db_block]
  set feed [$block findNet core_clk_trunk_feed]
  set spine [$block findNet core_clk_trunk_spine]
  set targets [list [[$block findInst core_clk_trunk_centre] findITerm A] $feed]
  foreach inst [$block getInsts] {
    if {[regexp {^core_clk_tap_[0-9]+$} [$inst getName]]} {
      lappend targets [$inst findITerm A] $spine
    }
  }
  set between {}
  foreach {pin trunk} $targets {
    set net [$pin getNet]
    while {$net ne $trunk} {
      set driver [[$net getFirstOutput] getInst]
      if {[lsearch -exact $between $driver] < 0} {
        lappend between $driver
      }
      set net [[$driver findITerm A] getNet]
    }
    if {[$pin getNet] ne $trunk} {
      $pin disconnect
      $pin connect $trunk
    }
  }
  set removed 0
  set nets {}
  foreach inst $between {
    set out [[$inst findITerm Y] getNet]
    set loads 0
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $between [$iterm getInst]] < 0} {
        incr loads
      }
    }
    if {$loads} {
      puts "[$inst getName] between the trunk and a tap also drives other loads; kept"
      continue
    }
    lappend nets $out
    odb::dbInst_destroy $inst
    incr removed
  }
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "trunk restored: $removed cells between the trunk and its taps taken out"
}

# the builder's first stage below each tap
# The builder starts every tree that it makes below a tap with buffers of its own right at the tap: the root of
# the clock gates' tree and the head of the registers' tree, each driven by the tap over a fraction of a um.
# In the fifth run that stage was one BUFx16f delay (17 to 21 ps) on every path. Each such buffer is taken out
# and its loads hung on the tap, so that every path below the tap loses the same one stage.
proc trunk_skip_first_stage {} {
  set block [ord::get_db_block]
  set removed 0
  foreach tap [$block getInsts] {
    if {![regexp {^core_clk_tap_[0-9]+$} [$tap getName]]} continue
    set tap_net [[$tap findITerm Y] getNet]
    set first {}
    foreach iterm [$tap_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend first $inst
      }
    }
    foreach inst $first {
      set out [[$inst findITerm Y] getNet]
      set loads {}
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $tap_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
    }
  }
  puts "first stage below the taps: $removed buffers taken out"
}

# scan_clk at its pin
# scan_clk feeds the three test muxes: core_clk's at the west pins, aclk's and the sample clock's further east.
# Left to the tree builder, that net got a root buffer between them, 90 um east of the core_clk mux, so that
# in shift core_clk took scan_clk east, back west to its mux and east again along the trunk. A buffer at the
# pin, marked as one of the builder's own, drives the net instead.
proc build_scan_clk_root {} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm scan_clk]
  set net [$bterm getNet]
  set mux [$block findInst {u_core_test_mux\/u_mux}]
  lassign [$mux getLocation] x y
  set buffer [trunk_inst $block $::env(CTS_ROOT_BUFFER) scan_clk_root $x $y]
  $buffer setSourceType TIMING
  set feed [trunk_net $block scan_clk_feed]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $feed
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $feed
  detailed_placement
  $buffer setPlacementStatus FIRM
}

# the trunk's wire
# The rule is given to the feed and the spine once global routing is done, for the detailed router. A trial
# with the rule set from the tree stage and clock nets held to M5 and above stopped the global router
# (GRT-0228, an edge usage of 65442 against a limit of 3300); that trial did not separate the two causes.
proc trunk_ndr {} {
  set layer $::env(TRUNK_LAYER)
  if {[[ord::get_db_block] findNonDefaultRule core_clk_trunk] eq "NULL"} {
    create_ndr -name core_clk_trunk -spacing [list M1:M7 *1 $layer $::env(TRUNK_SPACING_UM)] \
      -width [list M1:M7 *1 $layer $::env(TRUNK_WIDTH_UM)]
  }
  foreach net {core_clk_trunk_feed core_clk_trunk_spine} {
    assign_ndr -ndr core_clk_trunk -net $net
  }
}

# The global router chose M4 for most of the trunk in a trial, where the rule's M6 width does not apply.
# The feed's and the spine's guides are therefore drawn here, once global routing is done: a band of
# TRUNK_BAND_GCELLS rows on M6 between two pairs of M6 power straps, the band nearest the tap row; at each
# pin a stack from M1 to M5 over the pin's gcell and its neighbours, and an M5 column from the pin to the
# band. The detailed router keeps to the guides.
proc trunk_guides {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set rows [llength $ys]
  set columns [llength $xs]
  set layer [$tech findLayer $::env(TRUNK_LAYER)]
  set below [$tech findRoutingLayer [expr {[$layer getRoutingLevel] - 1}]]

  # free rows on the trunk layer: those that no horizontal power strap touches
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {[$box getDX] < [$box getDY]} continue
        for {set row [expr {[$box yMin] / $step}]} {$row <= [$box yMax] / $step} {incr row} {
          dict set blocked $row 1
        }
      }
    }
  }

  set feed [$block findNet core_clk_trunk_feed]
  set spine [$block findNet core_clk_trunk_spine]
  set centre_y [lindex [[[$block findInst core_clk_trunk_centre] findITerm Y] getAvgXY] 2]
  set want [expr {$centre_y / $step}]
  set band {}
  set best ""
  for {set row 1} {$row + $::env(TRUNK_BAND_GCELLS) < $rows - 1} {incr row} {
    set free 1
    for {set r [expr {$row - 1}]} {$r <= $row + $::env(TRUNK_BAND_GCELLS)} {incr r} {
      if {[dict exists $blocked $r]} {
        set free 0
      }
    }
    if {!$free} continue
    set distance [expr {abs($row + $::env(TRUNK_BAND_GCELLS) / 2 - $want)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set band $row
    }
  }
  if {$band eq ""} {
    error "no band of $::env(TRUNK_BAND_GCELLS) free rows on [$layer getName] for the trunk"
  }
  set band_top [expr {$band + $::env(TRUNK_BAND_GCELLS) - 1}]
  puts [format "trunk band: rows %d to %d, %.2f to %.2f um" $band $band_top \
    [expr {$band * $step / 1000.0}] [expr {($band_top + 1) * $step / 1000.0}]]

  foreach net [list $feed $spine] {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set low ""
    set high ""
    foreach iterm [$net getITerms] {
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      set column [expr {$x / $step}]
      set row [expr {$y / $step}]
      if {$low eq "" || $column < $low} {
        set low $column
      }
      if {$high eq "" || $column > $high} {
        set high $column
      }
      set c0 [expr {max($column - 1, 0)}]
      set c1 [expr {min($column + 1, $columns - 1)}]
      set r0 [expr {max($row - 1, 0)}]
      set r1 [expr {min($row + 1, $rows - 1)}]
      set stack [odb::new_Rect [expr {$c0 * $step}] [expr {$r0 * $step}] [expr {($c1 + 1) * $step}] [expr {($r1 + 1) * $step}]]
      for {set level 1} {$level < [$layer getRoutingLevel]} {incr level} {
        set here [$tech findRoutingLayer $level]
        set up [$tech findRoutingLayer [expr {$level + 1}]]
        set guide [odb::dbGuide_create $net $here $up $stack 0]
        if {$level == 1} {
          $guide setIsConnectedToTerm 1
        }
      }
      # the column on the layer below, from the pin's rows to the band
      set top [expr {max($r1, $band_top)}]
      set bottom [expr {min($r0, $band)}]
      set column_box [odb::new_Rect [expr {$c0 * $step}] [expr {$bottom * $step}] [expr {($c1 + 1) * $step}] [expr {($top + 1) * $step}]]
      odb::dbGuide_create $net $below $layer $column_box 0
    }
    set band_box [odb::new_Rect [expr {max($low - 1, 0) * $step}] [expr {$band * $step}] \
      [expr {(min($high + 1, $columns - 1) + 1) * $step}] [expr {($band_top + 1) * $step}]]
    odb::dbGuide_create $net $layer $layer $band_box 0
    puts "[$net getName]: [llength [$net getGuides]] guides, band from column $low to $high"
  }
}

# registers below a load of the root net: one for a register, the leaves below a clock gate or buffer
proc trunk_weight {iterm} {
  set inst [$iterm getInst]
  if {[regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
    set count 0
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        incr count [llength [trunk_leaves [$out getNet]]]
      }
    }
    return [expr {max($count, 1)}]
  }
  return 1
}

# The placement estimate gives every clock net above the leaves the RC of set_wire_rc -clock, the
# minimum-width M5 and M6, about five times the trunk's resistance. The arrival at each tap is read twice,
# with that estimate and with the trunk's own RC on the nets above the taps, and the difference is
# returned per tap in ps: estimated latencies below a tap are that much later than the trunk makes them.
# Only the root pin's net, the mux's net, the feed and the spine lie above the taps.
proc trunk_corrections {} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {[regexp {^core_clk_tap_[0-9]+$} [$inst getName]]} {
      lappend taps [$inst getName]
    }
  }
  set estimated {}
  estimate_parasitics -placement
  foreach tap $taps {
    dict set estimated $tap [trunk_arrival $tap]
  }
  set_wire_rc -clock -resistance $::env(TRUNK_RES_PER_UM) -capacitance $::env(TRUNK_CAP_PER_UM)
  estimate_parasitics -placement
  set corrections {}
  foreach tap $taps {
    set own [trunk_arrival $tap]
    dict set corrections $tap [expr {[dict get $estimated $tap] - $own}]
    puts [format "%s: arrival %.1f ps estimated, %.1f ps on the trunk's own wire" $tap \
      [dict get $estimated $tap] $own]
  }
  set_wire_rc -clock -layers $::env(CLOCK_TREE_LAYERS)
  estimate_parasitics -placement
  return $corrections
}

proc trunk_arrival {tap} {
  sta::worst_slack_cmd max
  set pin [get_pins $tap/A]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at $tap/A"
  }
  return [expr {[$path arrival] * 1e12}]
}

# tap of every leaf below the taps, by odb terminal
proc trunk_leaf_taps {} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp {^core_clk_tap_[0-9]+$} [$inst getName]]} continue
    foreach leaf [trunk_leaves [[$inst findITerm Y] getNet]] {
      dict set found $leaf [$inst getName]
    }
  }
  return $found
}

# mean late clock arrival, in ps, at the register clock pins whose names match pattern; pins below a tap
# are corrected by that tap's entry in corrections
proc trunk_mean_latency {pattern {corrections {}} {leaf_taps {}}} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {![string match $pattern [get_full_name $pin]]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    set ps [expr {[$path arrival] * 1e12}]
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $leaf_taps $iterm]} {
      set ps [expr {$ps - [dict get $corrections [dict get $leaf_taps $iterm]]}]
    }
    set total [expr {$total + $ps}]
    incr count
  }
  if {$count == 0} {
    error "no clocked register matches $pattern"
  }
  return [expr {$total / $count}]
}

# mean corrected latency of the leaves below each tap
proc trunk_tap_latencies {corrections leaf_taps} {
  sta::worst_slack_cmd max
  set sums {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $leaf_taps $iterm]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    set tap [dict get $leaf_taps $iterm]
    set ps [expr {[$path arrival] * 1e12 - [dict get $corrections $tap]}]
    dict lappend sums $tap $ps
  }
  set means {}
  dict for {tap values} $sums {
    dict set means $tap [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}
