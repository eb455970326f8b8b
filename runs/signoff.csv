name,figure,value
asu_slice,bench_commit_loop_cycles,9
asu_slice,bench_cycles_per_atomic,2
asu_slice,bench_stride_cycles_per_atomic,2
asu_slice,cell_area_um2,5480.53
asu_slice,core_area_um2,13455.8
asu_slice,die_area_um2,14057
asu_slice,excepted_endpoints,0
asu_slice,exceptions,4
asu_slice,hold_slack_ns,0.004807
asu_slice,period_ns,1.111
asu_slice,power_mw,32.125
asu_slice,setup_slack_ns,0.008652
asu_slice,synth_cells,26665
asu_slice,timed_endpoints,28950
asu_slice,wire_length_um,228892
asu_top,bench_commit_loop_cycles,9
asu_top,bench_cycles_per_atomic,2
asu_top,bench_stride_cycles_per_atomic,2
asu_top,cell_area_um2,9606.09
asu_top,core_area_um2,191874
asu_top,die_area_um2,194363
asu_top,excepted_endpoints,384
asu_top,exceptions,10
asu_top,hold_slack_ns,0.005001
asu_top,max_delays_ns,1.111
asu_top,period_ns,1.111
asu_top,power_mw,215.514
asu_top,setup_slack_ns,0.01087
asu_top,synth_cells,28664
asu_top,timed_endpoints,37602
asu_top,wire_length_um,1.75853e+06
