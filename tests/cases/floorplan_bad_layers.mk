# flow settings with signal routing up to M9, which the floorplan check must refuse
export CORE_UTILIZATION := 0.53
export MACRO_HALO       := 2.16
export MACRO_CHANNEL    := 18.0
export SCAN_SKIP        := *reset_sync* u_switch/u_sync_* u_switch/enable_*
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M9
