name,figure,value
bbrx,bench_stream_end_ns,160182
bbrx,bench_stream_start_ns,41390
bbrx,bench_symbol_cycles,143.28
bbrx,cell_area_um2,1.81861e+06
bbrx,core_area_um2,4.52356e+06
bbrx,die_area_um2,4.64256e+06
bbrx,excepted_endpoints,668
bbrx,exceptions,28
bbrx,hold_slack_ns,0.045115
bbrx,max_delays_ns,68.333
bbrx,period_ns,8.333
bbrx,power_mw,170.718
bbrx,setup_slack_ns,0.350511
bbrx,synth_cells,180663
bbrx,timed_endpoints,44126
bbrx,wire_length_um,3.43144e+06
bbrx_floor,bench_stream_end_ns,160182
bbrx_floor,bench_stream_start_ns,41390
bbrx_floor,bench_symbol_cycles,143.28
bbrx_floor,cell_area_um2,1.81217e+06
bbrx_floor,core_area_um2,4.52356e+06
bbrx_floor,die_area_um2,4.64256e+06
bbrx_floor,excepted_endpoints,666
bbrx_floor,exceptions,28
bbrx_floor,hold_slack_ns,0.051984
bbrx_floor,max_delays_ns,68.333
bbrx_floor,period_ns,8.333
bbrx_floor,power_mw,170.972
bbrx_floor,setup_slack_ns,0.408001
bbrx_floor,synth_cells,180081
bbrx_floor,timed_endpoints,44304
bbrx_floor,wire_length_um,3.46255e+06
