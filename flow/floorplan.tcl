set out $::env(FLOW_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $out/1_synth.v
link_design $::env(DESIGN_NAME)

# frozen core, and the starting utilization that it gives
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set width $::env(CORE_WIDTH)
set height $::env(CORE_HEIGHT)
set margin $::env(DIE_MARGIN)
puts [format "core %.3f x %.3f um: cells %.1f um2, macros %.1f um2, utilization %.1f%%" $width $height \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set file [open $out/floorplan_area.txt w]
puts $file [format "cell_area_um2 %.3f\nmacro_area_um2 %.3f\ncore_width_um %.3f\ncore_height_um %.3f" \
  $cell_area $macro_area $width $height]
close $file

write_db $out/2_1_floorplan.odb
