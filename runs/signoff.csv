name,figure,value
dcu,bench_lookup_latency_cycles,7
dcu,bench_lookups_per_cycle,4
dcu,bench_miss_lookups_per_cycle,4
dcu,bench_miss_one_bank_lookups_per_cycle,2.008
dcu,cell_area_um2,10720.5
dcu,core_area_um2,49774
dcu,die_area_um2,51647.1
dcu,excepted_endpoints,6422
dcu,exceptions,13
dcu,hold_slack_ns,0.003438
dcu,max_delays_ns,11.111
dcu,period_ns,1.111
dcu,power_mw,119.381
dcu,setup_slack_ns,0.070753
dcu,synth_cells,54388
dcu,timed_endpoints,69941
dcu,wire_length_um,544031
dcu_1ghz,bench_cmd_cycles_during_scan,390
dcu_1ghz,bench_cmd_cycles_during_scan_grant,90
dcu_1ghz,bench_cmd_cycles_during_scan_grant4096,1520
dcu_1ghz,bench_cmd_cycles_during_scan_grant512,260
dcu_1ghz,bench_cmd_cycles_during_scan_grant64,110
dcu_1ghz,bench_cmd_cycles_during_scan_grant_per_word,2.68
dcu_1ghz,bench_cmd_cycles_during_scan_release,390
dcu_1ghz,bench_cmd_cycles_during_scan_release512,750
dcu_1ghz,bench_cmd_cycles_during_scan_release64,430
dcu_1ghz,bench_cmd_cycles_during_scan_release_per_word,5.71
dcu_1ghz,bench_cmd_cycles_idle_grant,90
dcu_1ghz,bench_cmd_cycles_idle_grant4096,1110
dcu_1ghz,bench_cmd_cycles_idle_grant512,210
dcu_1ghz,bench_cmd_cycles_idle_grant64,100
dcu_1ghz,bench_cmd_cycles_idle_grant_per_word,1.9
dcu_1ghz,bench_cmd_cycles_idle_release,390
dcu_1ghz,bench_cmd_cycles_idle_release2784,1780
dcu_1ghz,bench_cmd_cycles_idle_release512,640
dcu_1ghz,bench_cmd_cycles_idle_release64,420
dcu_1ghz,bench_cmd_cycles_idle_release_per_word,3.97
dcu_1ghz,bench_lookup_latency_cycles,7
dcu_1ghz,bench_lookups_per_cycle,4
dcu_1ghz,bench_miss_lookups_per_cycle,4
dcu_1ghz,bench_miss_one_bank_lookups_per_cycle,2.008
dcu_1ghz,bench_zero_free_wait_cycles,5
dcu_1ghz,bench_zero_stream_delay_cycles,713
dcu_1ghz,bench_zero_stream_page_wait_cycles,3145
dcu_1ghz,cell_area_um2,10960.2
dcu_1ghz,core_area_um2,49774
dcu_1ghz,die_area_um2,51647.1
dcu_1ghz,excepted_endpoints,6614
dcu_1ghz,exceptions,13
dcu_1ghz,hold_slack_ns,0.00842
dcu_1ghz,max_delays_ns,11
dcu_1ghz,period_ns,1
dcu_1ghz,power_mw,125.403
dcu_1ghz,setup_slack_ns,0.036943
dcu_1ghz,synth_cells,55082
dcu_1ghz,timed_endpoints,70133
dcu_1ghz,wire_length_um,558801
dcu_1ghz_meco,bench_cmd_cycles_during_scan,390
dcu_1ghz_meco,bench_cmd_cycles_during_scan_grant,90
dcu_1ghz_meco,bench_cmd_cycles_during_scan_grant4096,1520
dcu_1ghz_meco,bench_cmd_cycles_during_scan_grant512,260
dcu_1ghz_meco,bench_cmd_cycles_during_scan_grant64,110
dcu_1ghz_meco,bench_cmd_cycles_during_scan_grant_per_word,2.68
dcu_1ghz_meco,bench_cmd_cycles_during_scan_release,390
dcu_1ghz_meco,bench_cmd_cycles_during_scan_release512,750
dcu_1ghz_meco,bench_cmd_cycles_during_scan_release64,430
dcu_1ghz_meco,bench_cmd_cycles_during_scan_release_per_word,5.71
dcu_1ghz_meco,bench_cmd_cycles_idle_grant,90
dcu_1ghz_meco,bench_cmd_cycles_idle_grant4096,1110
dcu_1ghz_meco,bench_cmd_cycles_idle_grant512,210
dcu_1ghz_meco,bench_cmd_cycles_idle_grant64,100
dcu_1ghz_meco,bench_cmd_cycles_idle_grant_per_word,1.9
dcu_1ghz_meco,bench_cmd_cycles_idle_release,390
dcu_1ghz_meco,bench_cmd_cycles_idle_release2784,1780
dcu_1ghz_meco,bench_cmd_cycles_idle_release512,640
dcu_1ghz_meco,bench_cmd_cycles_idle_release64,420
dcu_1ghz_meco,bench_cmd_cycles_idle_release_per_word,3.97
dcu_1ghz_meco,bench_lookup_latency_cycles,7
dcu_1ghz_meco,bench_lookups_per_cycle,4
dcu_1ghz_meco,bench_miss_lookups_per_cycle,4
dcu_1ghz_meco,bench_miss_one_bank_lookups_per_cycle,2.008
dcu_1ghz_meco,bench_zero_free_wait_cycles,5
dcu_1ghz_meco,bench_zero_stream_delay_cycles,713
dcu_1ghz_meco,bench_zero_stream_page_wait_cycles,3145
dcu_1ghz_meco,cell_area_um2,10960.2
dcu_1ghz_meco,core_area_um2,49774
dcu_1ghz_meco,die_area_um2,51647.1
dcu_1ghz_meco,excepted_endpoints,6632
dcu_1ghz_meco,exceptions,13
dcu_1ghz_meco,hold_slack_ns,0.008534
dcu_1ghz_meco,max_delays_ns,11
dcu_1ghz_meco,period_ns,1
dcu_1ghz_meco,power_mw,125.405
dcu_1ghz_meco,setup_slack_ns,0.036943
dcu_1ghz_meco,synth_cells,55566
dcu_1ghz_meco,timed_endpoints,70141
dcu_1ghz_meco,wire_length_um,559634
dcu_eco,bench_cmd_cycles_during_scan,387
dcu_eco,bench_cmd_cycles_during_scan_grant,90
dcu_eco,bench_cmd_cycles_during_scan_grant4096,1511
dcu_eco,bench_cmd_cycles_during_scan_grant512,261
dcu_eco,bench_cmd_cycles_during_scan_grant64,108
dcu_eco,bench_cmd_cycles_during_scan_grant_per_word,2.73
dcu_eco,bench_cmd_cycles_during_scan_release,387
dcu_eco,bench_cmd_cycles_during_scan_release512,738
dcu_eco,bench_cmd_cycles_during_scan_release64,431
dcu_eco,bench_cmd_cycles_during_scan_release_per_word,5.48
dcu_eco,bench_cmd_cycles_idle_grant,81
dcu_eco,bench_cmd_cycles_idle_grant4096,1106
dcu_eco,bench_cmd_cycles_idle_grant512,207
dcu_eco,bench_cmd_cycles_idle_grant64,99
dcu_eco,bench_cmd_cycles_idle_grant_per_word,2
dcu_eco,bench_cmd_cycles_idle_release,387
dcu_eco,bench_cmd_cycles_idle_release2784,1772
dcu_eco,bench_cmd_cycles_idle_release512,638
dcu_eco,bench_cmd_cycles_idle_release64,414
dcu_eco,bench_cmd_cycles_idle_release_per_word,3.98
dcu_eco,bench_lookup_latency_cycles,7
dcu_eco,bench_lookups_per_cycle,4
dcu_eco,bench_miss_lookups_per_cycle,4
dcu_eco,bench_miss_one_bank_lookups_per_cycle,2.008
dcu_eco,bench_zero_free_wait_cycles,5
dcu_eco,bench_zero_stream_delay_cycles,716
dcu_eco,bench_zero_stream_page_wait_cycles,3148
dcu_eco,cell_area_um2,10785.3
dcu_eco,core_area_um2,49774
dcu_eco,die_area_um2,51647.1
dcu_eco,excepted_endpoints,6616
dcu_eco,exceptions,13
dcu_eco,hold_slack_ns,0.00689
dcu_eco,max_delays_ns,11.111
dcu_eco,period_ns,1.111
dcu_eco,power_mw,119.503
dcu_eco,setup_slack_ns,0.070824
dcu_eco,synth_cells,55077
dcu_eco,timed_endpoints,70134
dcu_eco,wire_length_um,562191
dcu_tall,bench_cmd_cycles_during_scan,390
dcu_tall,bench_cmd_cycles_during_scan_grant,90
dcu_tall,bench_cmd_cycles_during_scan_grant4096,1520
dcu_tall,bench_cmd_cycles_during_scan_grant512,260
dcu_tall,bench_cmd_cycles_during_scan_grant64,110
dcu_tall,bench_cmd_cycles_during_scan_grant_per_word,2.68
dcu_tall,bench_cmd_cycles_during_scan_release,390
dcu_tall,bench_cmd_cycles_during_scan_release512,750
dcu_tall,bench_cmd_cycles_during_scan_release64,430
dcu_tall,bench_cmd_cycles_during_scan_release_per_word,5.71
dcu_tall,bench_cmd_cycles_idle_grant,90
dcu_tall,bench_cmd_cycles_idle_grant4096,1110
dcu_tall,bench_cmd_cycles_idle_grant512,210
dcu_tall,bench_cmd_cycles_idle_grant64,100
dcu_tall,bench_cmd_cycles_idle_grant_per_word,1.9
dcu_tall,bench_cmd_cycles_idle_release,390
dcu_tall,bench_cmd_cycles_idle_release2784,1780
dcu_tall,bench_cmd_cycles_idle_release512,640
dcu_tall,bench_cmd_cycles_idle_release64,420
dcu_tall,bench_cmd_cycles_idle_release_per_word,3.97
dcu_tall,bench_lookup_latency_cycles,7
dcu_tall,bench_lookups_per_cycle,4
dcu_tall,bench_miss_lookups_per_cycle,4
dcu_tall,bench_miss_one_bank_lookups_per_cycle,2.008
dcu_tall,bench_zero_free_wait_cycles,5
dcu_tall,bench_zero_stream_delay_cycles,713
dcu_tall,bench_zero_stream_page_wait_cycles,3145
dcu_tall,cell_area_um2,11144.4
dcu_tall,core_area_um2,49639.1
dcu_tall,die_area_um2,51649
dcu_tall,excepted_endpoints,6632
dcu_tall,exceptions,13
dcu_tall,hold_slack_ns,0.006756
dcu_tall,max_delays_ns,11
dcu_tall,period_ns,1
dcu_tall,power_mw,126.22
dcu_tall,setup_slack_ns,0.029516
dcu_tall,synth_cells,55529
dcu_tall,timed_endpoints,70141
dcu_tall,wire_length_um,575673
