# placement and global-route estimates of every net, as the tree and global-route stages make them,
# written as SPEF for scripts/wire_compare.py; settings: ESTIMATE_DB, ESTIMATE_DIR
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ESTIMATE_DB)

# tree stage
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers $::env(CLOCK_TREE_LAYERS)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_DIR)/placement.spef

# global-route stage
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -global_routing -spef_file $::env(ESTIMATE_DIR)/global_route.spef
