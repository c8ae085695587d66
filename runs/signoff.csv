name,figure,value
ventnor_ila,bench_latency_cycles,9
ventnor_ila,bench_samples_per_cycle,8
ventnor_ila,cell_area_um2,11048
ventnor_ila,core_area_um2,37623.2
ventnor_ila,die_area_um2,39320.6
ventnor_ila,die_aspect_height_width,0.892949
ventnor_ila,die_aspect_width_height,1.11988
ventnor_ila,excepted_endpoints,340
ventnor_ila,exceptions,14
ventnor_ila,hold_slack_ns,0.007732
ventnor_ila,max_delays_ns,0.714
ventnor_ila,period_ns,0.714
ventnor_ila,power_mw,141.007
ventnor_ila,setup_slack_ns,0.057143
ventnor_ila,synth_cells,62682
ventnor_ila,throughput_gsps,11.2045
ventnor_ila,timed_endpoints,59254
ventnor_ila,wire_length_um,528016
ventnor_ila_1600,bench_latency_cycles,9
ventnor_ila_1600,bench_samples_per_cycle,8
ventnor_ila_1600,cell_area_um2,11163.7
ventnor_ila_1600,core_area_um2,33302.6
ventnor_ila_1600,die_area_um2,34904.3
ventnor_ila_1600,die_aspect_height_width,0.839513
ventnor_ila_1600,die_aspect_width_height,1.19117
ventnor_ila_1600,excepted_endpoints,340
ventnor_ila_1600,exceptions,14
ventnor_ila_1600,hold_slack_ns,0.007237
ventnor_ila_1600,max_delays_ns,0.625
ventnor_ila_1600,period_ns,0.625
ventnor_ila_1600,power_mw,145.518
ventnor_ila_1600,setup_slack_ns,0.014393
ventnor_ila_1600,synth_cells,62736
ventnor_ila_1600,throughput_gsps,12.8
ventnor_ila_1600,timed_endpoints,58628
ventnor_ila_1600,wire_length_um,540404
ventnor_ila_1600_eco1,bench_latency_cycles,9
ventnor_ila_1600_eco1,bench_samples_per_cycle,8
ventnor_ila_1600_eco1,cell_area_um2,11253.4
ventnor_ila_1600_eco1,core_area_um2,37623.2
ventnor_ila_1600_eco1,die_area_um2,39320.6
ventnor_ila_1600_eco1,die_aspect_height_width,0.892949
ventnor_ila_1600_eco1,die_aspect_width_height,1.11988
ventnor_ila_1600_eco1,excepted_endpoints,340
ventnor_ila_1600_eco1,exceptions,14
ventnor_ila_1600_eco1,hold_slack_ns,0.006664
ventnor_ila_1600_eco1,max_delays_ns,0.625
ventnor_ila_1600_eco1,period_ns,0.625
ventnor_ila_1600_eco1,power_mw,152.729
ventnor_ila_1600_eco1,setup_slack_ns,0.00866
ventnor_ila_1600_eco1,synth_cells,64969
ventnor_ila_1600_eco1,throughput_gsps,12.8
ventnor_ila_1600_eco1,timed_endpoints,59258
ventnor_ila_1600_eco1,wire_length_um,536484
ventnor_ila_eco1,bench_latency_cycles,9
ventnor_ila_eco1,bench_samples_per_cycle,8
ventnor_ila_eco1,cell_area_um2,11051
ventnor_ila_eco1,core_area_um2,37623.2
ventnor_ila_eco1,die_area_um2,39320.6
ventnor_ila_eco1,die_aspect_height_width,0.892949
ventnor_ila_eco1,die_aspect_width_height,1.11988
ventnor_ila_eco1,excepted_endpoints,340
ventnor_ila_eco1,exceptions,14
ventnor_ila_eco1,hold_slack_ns,0.007623
ventnor_ila_eco1,max_delays_ns,0.714
ventnor_ila_eco1,period_ns,0.714
ventnor_ila_eco1,power_mw,141.007
ventnor_ila_eco1,setup_slack_ns,0.057302
ventnor_ila_eco1,synth_cells,60597
ventnor_ila_eco1,throughput_gsps,11.2045
ventnor_ila_eco1,timed_endpoints,59254
ventnor_ila_eco1,wire_length_um,528247
