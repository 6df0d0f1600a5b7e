name,figure,value
sawfly_met,bench_event_interval_cycles,450
sawfly_met,bench_latency_cycles,491
sawfly_met,cell_area_um2,9092.37
sawfly_met,core_area_um2,19396.6
sawfly_met,die_area_um2,20643.5
sawfly_met,excepted_endpoints,9247
sawfly_met,exceptions,11
sawfly_met,hold_slack_ns,0.010294
sawfly_met,max_delays_ns,1
sawfly_met,period_ns,1
sawfly_met,power_mw,46.8375
sawfly_met,setup_slack_ns,0.034701
sawfly_met,synth_cells,58897
sawfly_met,timed_endpoints,43688
sawfly_met,wire_length_um,273662
sawfly_met_1100,bench_event_interval_cycles,450
sawfly_met_1100,bench_latency_cycles,491
sawfly_met_1100,cell_area_um2,9163.84
sawfly_met_1100,core_area_um2,19396.6
sawfly_met_1100,die_area_um2,20643.5
sawfly_met_1100,excepted_endpoints,9287
sawfly_met_1100,exceptions,11
sawfly_met_1100,hold_slack_ns,0.010712
sawfly_met_1100,max_delays_ns,0.909
sawfly_met_1100,period_ns,0.909
sawfly_met_1100,power_mw,51.4199
sawfly_met_1100,setup_slack_ns,0.017847
sawfly_met_1100,synth_cells,58703
sawfly_met_1100,timed_endpoints,43718
sawfly_met_1100,wire_length_um,274533
sawfly_met_eco1,bench_event_interval_cycles,450
sawfly_met_eco1,bench_latency_cycles,491
sawfly_met_eco1,cell_area_um2,9091.85
sawfly_met_eco1,core_area_um2,19396.6
sawfly_met_eco1,die_area_um2,20643.5
sawfly_met_eco1,excepted_endpoints,9247
sawfly_met_eco1,exceptions,11
sawfly_met_eco1,hold_slack_ns,0.010473
sawfly_met_eco1,max_delays_ns,1
sawfly_met_eco1,period_ns,1
sawfly_met_eco1,power_mw,46.7676
sawfly_met_eco1,setup_slack_ns,0.034677
sawfly_met_eco1,synth_cells,59309
sawfly_met_eco1,timed_endpoints,43688
sawfly_met_eco1,wire_length_um,273670
sawfly_met_lp,bench_event_interval_cycles,450
sawfly_met_lp,bench_latency_cycles,491
sawfly_met_lp,cell_area_um2,9183.05
sawfly_met_lp,core_area_um2,19396.6
sawfly_met_lp,die_area_um2,20643.5
sawfly_met_lp,excepted_endpoints,9514
sawfly_met_lp,exceptions,11
sawfly_met_lp,hold_slack_ns,0.009366
sawfly_met_lp,max_delays_ns,1
sawfly_met_lp,period_ns,1
sawfly_met_lp,power_mw,41.8525
sawfly_met_lp,setup_slack_ns,0.029415
sawfly_met_lp,synth_cells,58071
sawfly_met_lp,timed_endpoints,44955
sawfly_met_lp,wire_length_um,274704
