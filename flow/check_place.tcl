set out $::env(FLOW_DIR)
read_db $out/3_place.odb

# legal placement, memories included
check_placement -verbose

# every supply pin on the grid, and each grid fed from its pins
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/3_power_grid_$net.rpt
}

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}
puts "placement legal, supplies connected"
