name,figure,value
bbrx,bench_stream_end_ns,160182
bbrx,bench_stream_start_ns,41390
bbrx,bench_symbol_cycles,143.28
bbrx,cell_area_um2,1.80819e+06
bbrx,core_area_um2,4.52356e+06
bbrx,die_area_um2,4.64256e+06
bbrx,excepted_endpoints,650
bbrx,exceptions,28
bbrx,hold_slack_ns,0.052581
bbrx,max_delays_ns,68.333
bbrx,period_ns,8.333
bbrx,power_mw,170.868
bbrx,setup_slack_ns,0.408023
bbrx,synth_cells,180559
bbrx,timed_endpoints,44240
bbrx,wire_length_um,3.40676e+06
