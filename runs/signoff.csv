name,figure,value
quilotoa_rtx,bench_first_burst_cycles,12
quilotoa_rtx,bench_power_window_end_ns,5079.73
quilotoa_rtx,bench_power_window_start_ns,963.732
quilotoa_rtx,bench_sustained_bursts_per_kcycle,562
quilotoa_rtx,bench_sustained_events_per_kcycle,1000
quilotoa_rtx,bench_virus_sram_access_pct_list0,100
quilotoa_rtx,bench_virus_sram_access_pct_list1,100
quilotoa_rtx,bench_virus_sram_access_pct_list2,100
quilotoa_rtx,bench_virus_sram_access_pct_list3,100
quilotoa_rtx,bench_virus_sram_access_pct_state0,100
quilotoa_rtx,bench_virus_sram_access_pct_state1,100
quilotoa_rtx,bench_virus_sram_access_pct_state2,100
quilotoa_rtx,bench_virus_sram_access_pct_state3,100
quilotoa_rtx,cell_area_um2,10123.1
quilotoa_rtx,core_area_um2,34103.6
quilotoa_rtx,die_area_um2,34910.9
quilotoa_rtx,excepted_endpoints,1320
quilotoa_rtx,exceptions,9
quilotoa_rtx,hold_slack_ns,0.00947
quilotoa_rtx,max_delays_ns,1.176
quilotoa_rtx,period_ns,1.176
quilotoa_rtx,power_mw,58.3006
quilotoa_rtx,setup_slack_ns,0.044087
quilotoa_rtx,synth_cells,62408
quilotoa_rtx,timed_endpoints,61070
quilotoa_rtx,wire_length_um,452197
quilotoa_rtx_950,bench_first_burst_cycles,12
quilotoa_rtx_950,bench_power_window_end_ns,4540.96
quilotoa_rtx_950,bench_power_window_start_ns,858.958
quilotoa_rtx_950,bench_sustained_bursts_per_kcycle,562
quilotoa_rtx_950,bench_sustained_events_per_kcycle,1000
quilotoa_rtx_950,bench_virus_sram_access_pct_list0,100
quilotoa_rtx_950,bench_virus_sram_access_pct_list1,100
quilotoa_rtx_950,bench_virus_sram_access_pct_list2,100
quilotoa_rtx_950,bench_virus_sram_access_pct_list3,100
quilotoa_rtx_950,bench_virus_sram_access_pct_state0,100
quilotoa_rtx_950,bench_virus_sram_access_pct_state1,100
quilotoa_rtx_950,bench_virus_sram_access_pct_state2,100
quilotoa_rtx_950,bench_virus_sram_access_pct_state3,100
quilotoa_rtx_950,cell_area_um2,10391.9
quilotoa_rtx_950,core_area_um2,34103.6
quilotoa_rtx_950,die_area_um2,34910.9
quilotoa_rtx_950,excepted_endpoints,1320
quilotoa_rtx_950,exceptions,9
quilotoa_rtx_950,hold_slack_ns,0.009709
quilotoa_rtx_950,max_delays_ns,1.052
quilotoa_rtx_950,period_ns,1.052
quilotoa_rtx_950,power_mw,66.833
quilotoa_rtx_950,setup_slack_ns,0.018404
quilotoa_rtx_950,synth_cells,64414
quilotoa_rtx_950,timed_endpoints,61016
quilotoa_rtx_950,wire_length_um,485127
quilotoa_rtx_eco1,bench_first_burst_cycles,12
quilotoa_rtx_eco1,bench_power_window_end_ns,5079.73
quilotoa_rtx_eco1,bench_power_window_start_ns,963.732
quilotoa_rtx_eco1,bench_sustained_bursts_per_kcycle,562
quilotoa_rtx_eco1,bench_sustained_events_per_kcycle,1000
quilotoa_rtx_eco1,bench_virus_sram_access_pct_list0,100
quilotoa_rtx_eco1,bench_virus_sram_access_pct_list1,100
quilotoa_rtx_eco1,bench_virus_sram_access_pct_list2,100
quilotoa_rtx_eco1,bench_virus_sram_access_pct_list3,100
quilotoa_rtx_eco1,bench_virus_sram_access_pct_state0,100
quilotoa_rtx_eco1,bench_virus_sram_access_pct_state1,100
quilotoa_rtx_eco1,bench_virus_sram_access_pct_state2,100
quilotoa_rtx_eco1,bench_virus_sram_access_pct_state3,100
quilotoa_rtx_eco1,cell_area_um2,10123.1
quilotoa_rtx_eco1,core_area_um2,34103.6
quilotoa_rtx_eco1,die_area_um2,34910.9
quilotoa_rtx_eco1,excepted_endpoints,1320
quilotoa_rtx_eco1,exceptions,9
quilotoa_rtx_eco1,hold_slack_ns,0.009449
quilotoa_rtx_eco1,max_delays_ns,1.176
quilotoa_rtx_eco1,period_ns,1.176
quilotoa_rtx_eco1,power_mw,58.3044
quilotoa_rtx_eco1,setup_slack_ns,0.044092
quilotoa_rtx_eco1,synth_cells,62645
quilotoa_rtx_eco1,timed_endpoints,61074
quilotoa_rtx_eco1,wire_length_um,454345
quilotoa_rtx_eco2,bench_first_burst_cycles,12
quilotoa_rtx_eco2,bench_power_window_end_ns,5079.73
quilotoa_rtx_eco2,bench_power_window_start_ns,963.732
quilotoa_rtx_eco2,bench_sustained_bursts_per_kcycle,562
quilotoa_rtx_eco2,bench_sustained_events_per_kcycle,1000
quilotoa_rtx_eco2,bench_virus_sram_access_pct_list0,100
quilotoa_rtx_eco2,bench_virus_sram_access_pct_list1,100
quilotoa_rtx_eco2,bench_virus_sram_access_pct_list2,100
quilotoa_rtx_eco2,bench_virus_sram_access_pct_list3,100
quilotoa_rtx_eco2,bench_virus_sram_access_pct_state0,100
quilotoa_rtx_eco2,bench_virus_sram_access_pct_state1,100
quilotoa_rtx_eco2,bench_virus_sram_access_pct_state2,100
quilotoa_rtx_eco2,bench_virus_sram_access_pct_state3,100
quilotoa_rtx_eco2,cell_area_um2,10123.1
quilotoa_rtx_eco2,core_area_um2,34103.6
quilotoa_rtx_eco2,die_area_um2,34910.9
quilotoa_rtx_eco2,excepted_endpoints,1320
quilotoa_rtx_eco2,exceptions,9
quilotoa_rtx_eco2,hold_slack_ns,0.009449
quilotoa_rtx_eco2,max_delays_ns,1.176
quilotoa_rtx_eco2,period_ns,1.176
quilotoa_rtx_eco2,power_mw,58.3059
quilotoa_rtx_eco2,setup_slack_ns,0.044081
quilotoa_rtx_eco2,synth_cells,62807
quilotoa_rtx_eco2,timed_endpoints,61085
quilotoa_rtx_eco2,wire_length_um,455068
quilotoa_rtx_rev3,bench_first_burst_cycles,12
quilotoa_rtx_rev3,bench_power_window_end_ns,5079.73
quilotoa_rtx_rev3,bench_power_window_start_ns,963.732
quilotoa_rtx_rev3,bench_sustained_bursts_per_kcycle,562
quilotoa_rtx_rev3,bench_sustained_events_per_kcycle,1000
quilotoa_rtx_rev3,bench_virus_sram_access_pct_list0,100
quilotoa_rtx_rev3,bench_virus_sram_access_pct_list1,100
quilotoa_rtx_rev3,bench_virus_sram_access_pct_list2,100
quilotoa_rtx_rev3,bench_virus_sram_access_pct_list3,100
quilotoa_rtx_rev3,bench_virus_sram_access_pct_state0,100
quilotoa_rtx_rev3,bench_virus_sram_access_pct_state1,100
quilotoa_rtx_rev3,bench_virus_sram_access_pct_state2,100
quilotoa_rtx_rev3,bench_virus_sram_access_pct_state3,100
quilotoa_rtx_rev3,cell_area_um2,10193.8
quilotoa_rtx_rev3,core_area_um2,34103.6
quilotoa_rtx_rev3,die_area_um2,34910.9
quilotoa_rtx_rev3,excepted_endpoints,1320
quilotoa_rtx_rev3,exceptions,9
quilotoa_rtx_rev3,hold_slack_ns,0.006714
quilotoa_rtx_rev3,max_delays_ns,1.176
quilotoa_rtx_rev3,period_ns,1.176
quilotoa_rtx_rev3,power_mw,59.3585
quilotoa_rtx_rev3,setup_slack_ns,0.045486
quilotoa_rtx_rev3,synth_cells,63169
quilotoa_rtx_rev3,timed_endpoints,61016
quilotoa_rtx_rev3,wire_length_um,479152
quilotoa_rtx_rev4,bench_first_burst_cycles,12
quilotoa_rtx_rev4,bench_power_window_end_ns,5079.73
quilotoa_rtx_rev4,bench_power_window_start_ns,963.732
quilotoa_rtx_rev4,bench_sustained_bursts_per_kcycle,562
quilotoa_rtx_rev4,bench_sustained_events_per_kcycle,1000
quilotoa_rtx_rev4,bench_virus_sram_access_pct_list0,100
quilotoa_rtx_rev4,bench_virus_sram_access_pct_list1,100
quilotoa_rtx_rev4,bench_virus_sram_access_pct_list2,100
quilotoa_rtx_rev4,bench_virus_sram_access_pct_list3,100
quilotoa_rtx_rev4,bench_virus_sram_access_pct_state0,100
quilotoa_rtx_rev4,bench_virus_sram_access_pct_state1,100
quilotoa_rtx_rev4,bench_virus_sram_access_pct_state2,100
quilotoa_rtx_rev4,bench_virus_sram_access_pct_state3,100
quilotoa_rtx_rev4,cell_area_um2,10196.5
quilotoa_rtx_rev4,core_area_um2,34103.6
quilotoa_rtx_rev4,die_area_um2,34910.9
quilotoa_rtx_rev4,excepted_endpoints,1320
quilotoa_rtx_rev4,exceptions,9
quilotoa_rtx_rev4,hold_slack_ns,0.01089
quilotoa_rtx_rev4,max_delays_ns,1.176
quilotoa_rtx_rev4,period_ns,1.176
quilotoa_rtx_rev4,power_mw,59.2857
quilotoa_rtx_rev4,setup_slack_ns,0.054554
quilotoa_rtx_rev4,synth_cells,63351
quilotoa_rtx_rev4,timed_endpoints,61016
quilotoa_rtx_rev4,wire_length_um,478448
