name,figure,value
maladeta,bench_ascan_latency_cycles,18.5
maladeta,bench_beam_sample_cycles,6
maladeta,bench_power_from_ns,2.03745e+06
maladeta,bench_power_to_ns,2.70075e+06
maladeta,cell_area_um2,866323
maladeta,core_area_um2,3.2185e+06
maladeta,die_area_um2,6.54513e+06
maladeta,excepted_endpoints,1890
maladeta,exceptions,13
maladeta,hold_slack_ns,0.061816
maladeta,max_delays_ns,8.68
maladeta,multicycles,3
maladeta,period_ns,8.68
maladeta,power_mw,37.9724
maladeta,setup_slack_ns,1.29586
maladeta,synth_cells,33368
maladeta,timed_endpoints,39803
maladeta,wire_length_um,2.96799e+06
maladeta_eco2,bench_ascan_latency_cycles,16.5
maladeta_eco2,bench_beam_sample_cycles,6
maladeta_eco2,bench_power_from_ns,2.03745e+06
maladeta_eco2,bench_power_to_ns,2.69955e+06
maladeta_eco2,cell_area_um2,861223
maladeta_eco2,core_area_um2,3.2185e+06
maladeta_eco2,die_area_um2,6.52378e+06
maladeta_eco2,excepted_endpoints,1886
maladeta_eco2,exceptions,13
maladeta_eco2,hold_slack_ns,0.06347
maladeta_eco2,max_delays_ns,8.68
maladeta_eco2,multicycles,3
maladeta_eco2,period_ns,8.68
maladeta_eco2,power_mw,37.6949
maladeta_eco2,setup_slack_ns,1.09993
maladeta_eco2,synth_cells,32708
maladeta_eco2,timed_endpoints,38980
maladeta_eco2,wire_length_um,3.01085e+06
maladeta_fast,bench_ascan_latency_cycles,18.5
maladeta_fast,bench_beam_sample_cycles,6
maladeta_fast,bench_power_from_ns,2.03745e+06
maladeta_fast,bench_power_to_ns,2.59035e+06
maladeta_fast,cell_area_um2,866323
maladeta_fast,core_area_um2,3.2185e+06
maladeta_fast,die_area_um2,6.54513e+06
maladeta_fast,excepted_endpoints,1890
maladeta_fast,exceptions,13
maladeta_fast,hold_slack_ns,0.061816
maladeta_fast,max_delays_ns,7.233
maladeta_fast,multicycles,3
maladeta_fast,period_ns,7.233
maladeta_fast,power_mw,45.5441
maladeta_fast,setup_slack_ns,0.319388
maladeta_fast,synth_cells,33368
maladeta_fast,timed_endpoints,39803
maladeta_fast,wire_length_um,2.96799e+06
