name,figure,value
mondulkiri_sbd,bench_field_cycles,32
mondulkiri_sbd,bench_iteration_cycles,10
mondulkiri_sbd,cell_area_um2,8166.9
mondulkiri_sbd,core_area_um2,34105.5
mondulkiri_sbd,die_area_um2,38155.3
mondulkiri_sbd,excepted_endpoints,1200
mondulkiri_sbd,exceptions,12
mondulkiri_sbd,hold_slack_ns,0.0072
mondulkiri_sbd,max_delays_ns,8.1389
mondulkiri_sbd,period_ns,0.8889
mondulkiri_sbd,power_mw,129.698
mondulkiri_sbd,setup_slack_ns,0.004669
mondulkiri_sbd,synth_cells,50876
mondulkiri_sbd,timed_endpoints,42536
mondulkiri_sbd,wire_length_um,376050
