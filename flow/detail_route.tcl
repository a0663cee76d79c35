set out $::env(FLOW_DIR)
read_db $out/5_1_grt.odb
set_thread_count $::env(DETAIL_ROUTE_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route -output_drc $out/5_2_route_drc.rpt -output_maze $out/5_2_maze.log \
  -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $out/5_2_antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets remain after detailed routing"
}

write_db $out/5_2_route.odb
