# hold paths under a margin at the fast corner, before a stage's hold repair, for scripts/hold_causes.py;
# settings: HOLD_DB, MODE, HOLD_MARGIN_PS, HOLD_REPORT
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(HOLD_DB)

# as the tree stage times the mode, scan_en free in shift
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
if {$::env(MODE) eq "scan_shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers $::env(CLOCK_TREE_LAYERS)
estimate_parasitics -placement

report_checks -path_delay min -corner fast -slack_max $::env(HOLD_MARGIN_PS) -group_path_count 100000 \
  -endpoint_path_count 1 -format full_clock_expanded -digits 2 > $::env(HOLD_REPORT)
