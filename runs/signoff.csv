name,figure,value
fpi_slice-a,bench_cycles_per_fingerprint,6.59
fpi_slice-a,bench_fill_entries,29695
fpi_slice-a,bench_fill_records,29696
fpi_slice-a,bench_kick_chain_cycles,233
fpi_slice-a,bench_kick_step_cycles,7
fpi_slice-a,bench_occupancy_entries,30695
fpi_slice-a,bench_power_end_ns,113029
fpi_slice-a,bench_power_start_ns,106114
fpi_slice-a,cell_area_um2,5002.46
fpi_slice-a,core_area_um2,18052.4
fpi_slice-a,die_area_um2,20302.1
fpi_slice-a,excepted_endpoints,0
fpi_slice-a,exceptions,2
fpi_slice-a,hold_slack_ns,0.010257
fpi_slice-a,period_ns,0.833
fpi_slice-a,power_mw,36.8222
fpi_slice-a,setup_slack_ns,0.002941
fpi_slice-a,synth_cells,19482
fpi_slice-a,timed_endpoints,43452
fpi_slice-a,wire_length_um,287228
fpi_slice-b,bench_cycles_per_fingerprint,6.91
fpi_slice-b,bench_fill_entries,29695
fpi_slice-b,bench_fill_records,29696
fpi_slice-b,bench_kick_chain_cycles,233
fpi_slice-b,bench_kick_step_cycles,7
fpi_slice-b,bench_occupancy_entries,30696
fpi_slice-b,bench_power_end_ns,113179
fpi_slice-b,bench_power_start_ns,106264
fpi_slice-b,cell_area_um2,5032.77
fpi_slice-b,cells_changed,282
fpi_slice-b,core_area_um2,18052.4
fpi_slice-b,die_area_um2,20302.1
fpi_slice-b,excepted_endpoints,0
fpi_slice-b,exceptions,2
fpi_slice-b,hold_slack_ns,0.006982
fpi_slice-b,period_ns,0.833
fpi_slice-b,power_mw,36.9798
fpi_slice-b,setup_slack_ns,0.002619
fpi_slice-b,synth_cells,19640
fpi_slice-b,timed_endpoints,43592
fpi_slice-b,wire_length_um,291191
fpi_top-a,bench_cycles_per_fingerprint,6.59
fpi_top-a,bench_fill_entries,29695
fpi_top-a,bench_fill_records,29696
fpi_top-a,bench_kick_chain_cycles,233
fpi_top-a,bench_kick_step_cycles,7
fpi_top-a,bench_occupancy_entries,30695
fpi_top-a,bench_power_end_ns,113029
fpi_top-a,bench_power_start_ns,106114
fpi_top-a,cell_area_um2,11604.3
fpi_top-a,core_area_um2,307137
fpi_top-a,die_area_um2,307328
fpi_top-a,excepted_endpoints,38794
fpi_top-a,exceptions,8
fpi_top-a,hold_slack_ns,0.008716
fpi_top-a,max_delays_ns,16.833
fpi_top-a,period_ns,0.833
fpi_top-a,power_mw,323.333
fpi_top-a,setup_slack_ns,0
fpi_top-a,synth_cells,55719
fpi_top-a,timed_endpoints,49186
fpi_top-a,wire_length_um,1.36999e+06
fpi_top-b,bench_cycles_per_fingerprint,6.91
fpi_top-b,bench_fill_entries,29695
fpi_top-b,bench_fill_records,29696
fpi_top-b,bench_kick_chain_cycles,233
fpi_top-b,bench_kick_step_cycles,7
fpi_top-b,bench_occupancy_entries,30696
fpi_top-b,bench_power_end_ns,113179
fpi_top-b,bench_power_start_ns,106264
fpi_top-b,cell_area_um2,11604.3
fpi_top-b,core_area_um2,307137
fpi_top-b,die_area_um2,307328
fpi_top-b,excepted_endpoints,38794
fpi_top-b,exceptions,8
fpi_top-b,hold_slack_ns,0.008716
fpi_top-b,max_delays_ns,16.833
fpi_top-b,period_ns,0.833
fpi_top-b,power_mw,324.596
fpi_top-b,setup_slack_ns,0
fpi_top-b,synth_cells,55719
fpi_top-b,timed_endpoints,49186
fpi_top-b,wire_length_um,1.36999e+06
