name,figure,value
lugworm_dec,bench_latency_cycles,48
lugworm_dec,bench_latency_to_m_axis_cycles,57
lugworm_dec,bench_samples_per_1000_cycles,500
lugworm_dec,cell_area_um2,1.10361e+06
lugworm_dec,core_area_um2,2.77766e+06
lugworm_dec,die_area_um2,2.81513e+06
lugworm_dec,excepted_endpoints,21746
lugworm_dec,exceptions,22
lugworm_dec,hold_slack_ns,0.077624
lugworm_dec,max_delays_ns,37.5
lugworm_dec,period_ns,7.5
lugworm_dec,power_mw,118.928
lugworm_dec,setup_slack_ns,0.120535
lugworm_dec,synth_cells,54421
lugworm_dec,timed_endpoints,79308
lugworm_dec,wire_length_um,2.90644e+06
