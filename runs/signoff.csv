name,figure,value
vpt,bench_hit_latency_cycles,10
vpt,bench_hit_throughput_pct,100
vpt,bench_hot_page_throughput_pct,91
vpt,bench_max_hit_latency_cycles,10
vpt,cell_area_um2,14715.3
vpt,core_area_um2,36422.4
vpt,die_area_um2,38137.7
vpt,excepted_endpoints,2486
vpt,exceptions,13
vpt,hold_slack_ns,0.010797
vpt,max_delays_ns,0.714
vpt,period_ns,0.714
vpt,power_mw,331.034
vpt,setup_slack_ns,0.01901
vpt,synth_cells,74164
vpt,timed_endpoints,116222
vpt,wire_length_um,1.14778e+06
