name,figure,value
mondulkiri_sbd,bench_field_cycles,32
mondulkiri_sbd,bench_iteration_cycles,10
mondulkiri_sbd,cell_area_um2,8180.23
mondulkiri_sbd,core_area_um2,34105.5
mondulkiri_sbd,die_area_um2,38155.3
mondulkiri_sbd,excepted_endpoints,1275
mondulkiri_sbd,exceptions,13
mondulkiri_sbd,hold_slack_ns,0.008006
mondulkiri_sbd,max_delays_ns,8.7389
mondulkiri_sbd,period_ns,0.8889
mondulkiri_sbd,power_mw,129.361
mondulkiri_sbd,setup_slack_ns,0.015713
mondulkiri_sbd,synth_cells,51113
mondulkiri_sbd,timed_endpoints,42698
mondulkiri_sbd,wire_length_um,378160
