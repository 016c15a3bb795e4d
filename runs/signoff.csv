name,figure,value
jalousie_tfu,bench_blended_clocks_per_sample,4
jalousie_tfu,bench_blended_latency_cycles,15
jalousie_tfu,bench_bus_latency_cycles,2
jalousie_tfu,bench_single_clocks_per_sample,2
jalousie_tfu,bench_single_latency_cycles,13
jalousie_tfu,cell_area_um2,4915.09
jalousie_tfu,core_area_um2,12541.1
jalousie_tfu,die_area_um2,13548.9
jalousie_tfu,excepted_endpoints,536
jalousie_tfu,exceptions,16
jalousie_tfu,hold_slack_ns,0.014012
jalousie_tfu,max_delays_ns,10.943
jalousie_tfu,period_ns,0.943
jalousie_tfu,power_mw,69.3698
jalousie_tfu,setup_slack_ns,0.005965
jalousie_tfu,synth_cells,29213
jalousie_tfu,timed_endpoints,16250
jalousie_tfu,wire_length_um,206235
jalousie_tfu-counters_reset,bench_blended_clocks_per_sample,4
jalousie_tfu-counters_reset,bench_blended_latency_cycles,15
jalousie_tfu-counters_reset,bench_bus_latency_cycles,2
jalousie_tfu-counters_reset,bench_single_clocks_per_sample,2
jalousie_tfu-counters_reset,bench_single_latency_cycles,13
jalousie_tfu-counters_reset,cell_area_um2,4843.52
jalousie_tfu-counters_reset,core_area_um2,12541.1
jalousie_tfu-counters_reset,die_area_um2,13548.9
jalousie_tfu-counters_reset,excepted_endpoints,748
jalousie_tfu-counters_reset,exceptions,16
jalousie_tfu-counters_reset,hold_slack_ns,0.010675
jalousie_tfu-counters_reset,max_delays_ns,10.943
jalousie_tfu-counters_reset,period_ns,0.943
jalousie_tfu-counters_reset,power_mw,68.9849
jalousie_tfu-counters_reset,setup_slack_ns,0.013573
jalousie_tfu-counters_reset,synth_cells,29402
jalousie_tfu-counters_reset,timed_endpoints,16188
jalousie_tfu-counters_reset,wire_length_um,198428
