name,figure,value
nio_io,bench_read_latency_cycles,3
nio_io,bench_read_throughput_pct,100
nio_io,bench_write_throughput_pct,100
nio_io,cell_area_um2,1806.24
nio_io,core_area_um2,4904.71
nio_io,die_area_um2,5264.55
nio_io,excepted_endpoints,2908
nio_io,exceptions,18
nio_io,hold_slack_ns,0.003695
nio_io,max_delays_ns,7.111
nio_io,period_ns,0.8888
nio_io,power_mw,27.7784
nio_io,setup_slack_ns,0.029506
nio_io,synth_cells,9483
nio_io,timed_endpoints,20428
nio_io,wire_length_um,85566.6
nio_slice,bench_read_latency_cycles,3
nio_slice,bench_read_throughput_pct,100
nio_slice,bench_write_throughput_pct,100
nio_slice,cell_area_um2,2843.68
nio_slice,core_area_um2,10176.4
nio_slice,die_area_um2,10644.6
nio_slice,excepted_endpoints,12
nio_slice,exceptions,8
nio_slice,hold_slack_ns,0.005164
nio_slice,max_delays_ns,0.8888
nio_slice,period_ns,0.8888
nio_slice,power_mw,31.6152
nio_slice,setup_slack_ns,0.047276
nio_slice,synth_cells,17514
nio_slice,timed_endpoints,29602
nio_slice,wire_length_um,134652
nio_top,bench_read_latency_cycles,3
nio_top,bench_read_throughput_pct,100
nio_top,bench_write_throughput_pct,100
nio_top,cell_area_um2,1425.97
nio_top,core_area_um2,80741
nio_top,die_area_um2,82366.5
nio_top,excepted_endpoints,1970
nio_top,exceptions,18
nio_top,hold_slack_ns,0.005072
nio_top,max_delays_ns,18.8886
nio_top,period_ns,0.8888
nio_top,power_mw,159.571
nio_top,setup_slack_ns,0.018684
nio_top,synth_cells,5754
nio_top,timed_endpoints,19016
nio_top,wire_length_um,222474
nio_top_refused,bench_read_latency_cycles,3
nio_top_refused,bench_read_throughput_pct,100
nio_top_refused,bench_write_throughput_pct,100
nio_top_refused,cell_area_um2,1378.54
nio_top_refused,core_area_um2,80741
nio_top_refused,die_area_um2,82366.5
nio_top_refused,excepted_endpoints,1586
nio_top_refused,exceptions,18
nio_top_refused,hold_slack_ns,0.005344
nio_top_refused,max_delays_ns,18.8886
nio_top_refused,period_ns,0.8888
nio_top_refused,power_mw,156.86
nio_top_refused,setup_slack_ns,0.058576
nio_top_refused,synth_cells,5597
nio_top_refused,timed_endpoints,18952
nio_top_refused,wire_length_um,211739
