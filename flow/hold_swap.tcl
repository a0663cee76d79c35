# Hold on the routed database, by threshold-voltage swaps of the launching registers
# The routed ECO repairs hold on its own view, in which the clock nets that it moved are timed on the placement
# estimate; on sign-off's extraction a few scan-chain paths between registers of different branches of one tap
# can then read under zero (the seventeenth run: u_correlator2/n_i[13] to held_i[14]/SI, -2.4 ps at the fast
# corner, where the routed ECO read 14 ps). Here, on the extraction that sign-off makes, the launching register
# of each hold path under HOLD_SWAP_MARGIN_PS is swapped to the next slower threshold voltage of the same cell
# (SLVT to LVT to RVT), which has the same footprint and pins, so no wire changes. A swap stands if it raises
# that path's slack and leaves the worst setup slack at or above the lower of its value before and
# HOLD_SWAP_SETUP_PS; a path that no swap mends ends the stage with an error. In shift the scan_en case is
# lifted, as in the routed ECO, so that the functional and the scan inputs are timed in one mode for hold; a
# second session (HOLD_SWAP_CHECK) judges the swaps' setup in the mission mode.
set out $::env(FLOW_DIR)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
set check [expr {[info exists ::env(HOLD_SWAP_CHECK)] && $::env(HOLD_SWAP_CHECK)}]
read_db $out/[expr {$check ? "5_4_hold.odb" : "5_3_eco.odb"}]
read_spef -corner slow $out/5_4_hold.spef
read_spef -corner fast $out/5_4_hold.spef
set ::clock_tree_built 1
if {$check} {
  # second session: the swaps judged in the mission mode (REPAIR_MODE), whose setup the shift session does not
  # time at the core_clk period; the stage fails if they took setup under the lower of its value without them
  # and HOLD_SWAP_SETUP_PS
  read_sdc constraints/$::env(REPAIR_MODE).sdc
  set_propagated_clock [all_clocks]
  set file [open $out/5_4_hold_swaps.txt]
  set swaps [split [string trim [read $file]] \n]
  close $file
  set after_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set after_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  foreach swap [lreverse $swaps] {
    if {$swap eq ""} continue
    replace_cell [get_cells [lindex $swap 0]] [lindex $swap 1]
  }
  set before_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set before_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "hold swap check, %s: setup %.2f ps and hold %.2f ps with the swaps, %.2f and %.2f ps without" \
    $::env(REPAIR_MODE) $after_setup $after_hold $before_setup $before_hold]
  if {$after_setup < min($before_setup, $::env(HOLD_SWAP_SETUP_PS))} {
    error "hold swap check: the swaps took $::env(REPAIR_MODE) setup under its floor"
  }
  exit
}
read_sdc constraints/scan_shift.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

proc worst_setup {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}
proc slower_master {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      set name "[string range $master 0 end-[string length $from]]$to"
      if {[get_lib_cells -quiet */$name] ne ""} {
        return $name
      }
    }
  }
  return ""
}
set setup_before [worst_setup]
set setup_floor [expr {min($setup_before, $::env(HOLD_SWAP_SETUP_PS))}]
puts [format "hold swap: worst hold %.2f ps, worst setup %.2f ps" [expr {[sta::worst_slack_cmd min] * 1e12}] $setup_before]
set swaps {}
for {set i 0} {$i < 100} {incr i} {
  # the worst path of each path group, and the worst of those
  set end ""
  foreach candidate [find_timing_paths -path_delay min -group_path_count 1] {
    if {$end eq "" || [get_property $candidate slack] < [get_property $end slack]} {
      set end $candidate
    }
  }
  if {$end eq ""} {
    error "hold swap: no hold path found"
  }
  set slack [get_property $end slack]
  set endpoint [get_full_name [get_property $end endpoint]]
  if {$slack >= $::env(HOLD_SWAP_MARGIN_PS)} {
    puts [format "hold swap: worst hold %.2f ps at %s, within the margin of %s ps" $slack $endpoint \
      $::env(HOLD_SWAP_MARGIN_PS)]
    break
  }
  set start [get_property $end startpoint]
  set cell [get_cells -quiet -of_objects $start]
  if {$cell eq ""} {
    error [format "hold swap: %.2f ps at %s from the port %s, which no swap mends" $slack $endpoint \
      [get_full_name $start]]
  }
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set slower [slower_master $master]
  if {$slower eq ""} {
    error [format "hold swap: %.2f ps at %s from %s (%s), which has no slower threshold voltage" $slack \
      $endpoint $name $master]
  }
  replace_cell $cell $slower
  set new_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
  set path_slack [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint]] 0] slack]
  set setup [worst_setup]
  if {$path_slack <= $slack || $setup < $setup_floor} {
    replace_cell $cell $master
    error [format "hold swap: %s to %s gives %.2f ps at %s (from %.2f) and setup %.2f ps; no swap mends it" \
      $name $slower $path_slack $endpoint $slack $setup]
  }
  lappend swaps [list $name $master $slower]
  puts [format "hold swap: %s %s to %s; %s %.2f to %.2f ps; worst hold %.2f ps, setup %.2f ps" $name $master \
    $slower $endpoint $slack $path_slack $new_slack $setup]
}
if {$i == 100} {
  error "hold swap: 100 swaps and hold still under $::env(HOLD_SWAP_MARGIN_PS) ps"
}
puts "hold swap: [llength $swaps] swaps"
set file [open $out/5_4_hold_swaps.txt w]
puts $file [join $swaps \n]
close $file
write_db $out/5_4_hold.odb
