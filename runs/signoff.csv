name,figure,value
dcu,bench_lookup_latency_cycles,7
dcu,bench_lookups_per_cycle,4
dcu,bench_miss_lookups_per_cycle,4
dcu,bench_miss_one_bank_lookups_per_cycle,2.008
dcu,cell_area_um2,10736.3
dcu,core_area_um2,49774
dcu,die_area_um2,51647.1
dcu,excepted_endpoints,7442
dcu,exceptions,13
dcu,hold_slack_ns,0.00787
dcu,max_delays_ns,11.111
dcu,period_ns,1.111
dcu,power_mw,119.13
dcu,setup_slack_ns,0.050857
dcu,synth_cells,54429
dcu,timed_endpoints,69934
dcu,wire_length_um,545932
