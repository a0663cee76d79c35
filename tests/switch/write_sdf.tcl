# Delays of a placed or routed database at one corner, as SDF for the netlist bench.
# Settings: SDF_DB, SDF_LIBS, SDF_FILE, and SDF_SPEF when the parasitics come from a file.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
read_db $::env(SDF_DB)

# clocks, drivers and loads
# The mode files hold one synthesizer input of the switch's OR gate at 0, which would write that arc as a
# constant, so only the common file is read. Its derates are taken off so that the delays are nominal.
read_sdc constraints/common.sdc
unset_timing_derate
set_propagated_clock [all_clocks]

# parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SDF_SPEF)] && $::env(SDF_SPEF) ne ""} {
  read_spef $::env(SDF_SPEF)
  set source "spef $::env(SDF_SPEF)"
} elseif {$routed} {
  # cut resistances as flow/extract.tcl sets them for sign-off; the timer reads extracted parasitics
  # only through a SPEF file
  foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  close [file tempfile spef .spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set source "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
  set source "placement estimate"
}
puts "parasitics: $source"
report_parasitic_annotation

write_sdf -divider / -digits 3 -no_timestamp $::env(SDF_FILE)
