name,figure,value
kse,bench_order_rate_pct,100
kse,bench_verdict_latency_cycles,5
kse,cell_area_um2,14105.4
kse,core_area_um2,32239.4
kse,die_area_um2,33832.5
kse,excepted_endpoints,324
kse,exceptions,30
kse,hold_slack_ns,0.008903
kse,max_delays_ns,0.9697
kse,period_ns,0.969697
kse,power_mw,67.6371
kse,setup_slack_ns,0.035903
kse,synth_cells,85027
kse,timed_endpoints,66480
kse,wire_length_um,747882
