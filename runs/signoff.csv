name,figure,value
engine,bench_build_max_cycles,1164
engine,bench_cycles_per_block,397.22
engine,bench_slice_period_max_cycles,3214
engine,cell_area_um2,3818.53
engine,core_area_um2,28546.3
engine,die_area_um2,274259
engine,excepted_endpoints,267
engine,exceptions,6
engine,hold_slack_ns,0.02122
engine,max_delays_ns,0.943
engine,period_ns,0.943
engine,power_mw,215.421
engine,setup_slack_ns,0.059794
engine,synth_cells,12605
engine,timed_endpoints,25372
engine,wire_length_um,626144
engine_eco,bench_build_max_cycles,1164
engine_eco,bench_cycles_per_block,397.22
engine_eco,bench_slice_period_max_cycles,3214
engine_eco,cell_area_um2,3714.97
engine_eco,core_area_um2,28546.3
engine_eco,die_area_um2,274259
engine_eco,excepted_endpoints,267
engine_eco,exceptions,6
engine_eco,hold_slack_ns,0.017085
engine_eco,max_delays_ns,0.943
engine_eco,period_ns,0.943
engine_eco,power_mw,373.966
engine_eco,setup_slack_ns,0.047827
engine_eco,synth_cells,12555
engine_eco,timed_endpoints,25250
engine_eco,wire_length_um,652503
slice,bench_build_max_cycles,1164
slice,bench_cycles_per_block,397.22
slice,bench_slice_period_max_cycles,3214
slice,cell_area_um2,8312.07
slice,core_area_um2,27846.2
slice,die_area_um2,28575.9
slice,excepted_endpoints,0
slice,exceptions,3
slice,hold_slack_ns,0.005873
slice,period_ns,0.943
slice,power_mw,25.7255
slice,setup_slack_ns,0.02397
slice,synth_cells,42822
slice,timed_endpoints,51030
slice,wire_length_um,353123
