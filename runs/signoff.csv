name,figure,value
tsu,bench_product_cycles,16
tsu,cell_area_um2,11082.9
tsu,core_area_um2,26784.3
tsu,die_area_um2,27913.8
tsu,excepted_endpoints,72
tsu,exceptions,6
tsu,hold_slack_ns,-0.309955
tsu,max_delays_ns,1.25
tsu,period_ns,1.29
tsu,power_mw,110.737
tsu,setup_slack_ns,-0.091433
tsu,synth_cells,61185
tsu,timed_endpoints,65128
tsu,wire_length_um,789410
