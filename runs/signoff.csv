name,figure,value
tsu,bench_product_cycles,16
tsu,cell_area_um2,11686
tsu,core_area_um2,26784.3
tsu,die_area_um2,27913.8
tsu,excepted_endpoints,72
tsu,exceptions,6
tsu,hold_slack_ns,0.000453
tsu,max_delays_ns,1.25
tsu,period_ns,1.29
tsu,power_mw,111.98
tsu,setup_slack_ns,0.005626
tsu,synth_cells,61016
tsu,timed_endpoints,65132
tsu,wire_length_um,792727
tsu_800,bench_product_cycles,16
tsu_800,cell_area_um2,11686
tsu_800,core_area_um2,26784.3
tsu_800,die_area_um2,27913.8
tsu_800,excepted_endpoints,72
tsu_800,exceptions,6
tsu_800,hold_slack_ns,0.000453
tsu_800,max_delays_ns,1.25
tsu_800,period_ns,1.25
tsu_800,power_mw,114.822
tsu_800,setup_slack_ns,0.004976
tsu_800,synth_cells,61016
tsu_800,timed_endpoints,65132
tsu_800,wire_length_um,792727
