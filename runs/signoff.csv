name,figure,value
slice,bench_build_max_cycles,1164
slice,bench_cycles_per_block,397.22
slice,cell_area_um2,8112.88
slice,core_area_um2,27846.2
slice,die_area_um2,28575.9
slice,excepted_endpoints,0
slice,exceptions,3
slice,hold_slack_ns,0.007658
slice,period_ns,0.943
slice,power_mw,45.7108
slice,setup_slack_ns,0.023071
slice,synth_cells,41990
slice,timed_endpoints,50368
slice,wire_length_um,330863
