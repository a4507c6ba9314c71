name,figure,value
lugworm_dec,bench_latency_cycles,48
lugworm_dec,bench_latency_to_m_axis_cycles,57
lugworm_dec,bench_samples_per_1000_cycles,500
lugworm_dec,cell_area_um2,1.09455e+06
lugworm_dec,core_area_um2,2.77766e+06
lugworm_dec,die_area_um2,2.81513e+06
lugworm_dec,excepted_endpoints,19560
lugworm_dec,exceptions,22
lugworm_dec,hold_slack_ns,0.096446
lugworm_dec,max_delays_ns,37.5
lugworm_dec,period_ns,7.5
lugworm_dec,power_mw,70.8503
lugworm_dec,setup_slack_ns,0.051401
lugworm_dec,synth_cells,52991
lugworm_dec,timed_endpoints,79488
lugworm_dec,wire_length_um,3.06263e+06
lugworm_dec_eco,bench_latency_cycles,48
lugworm_dec_eco,bench_latency_to_m_axis_cycles,57
lugworm_dec_eco,bench_samples_per_1000_cycles,500
lugworm_dec_eco,cell_area_um2,1.10574e+06
lugworm_dec_eco,core_area_um2,2.77766e+06
lugworm_dec_eco,die_area_um2,2.81513e+06
lugworm_dec_eco,excepted_endpoints,21726
lugworm_dec_eco,exceptions,22
lugworm_dec_eco,hold_slack_ns,0.071519
lugworm_dec_eco,max_delays_ns,37.5
lugworm_dec_eco,period_ns,7.5
lugworm_dec_eco,power_mw,119.021
lugworm_dec_eco,setup_slack_ns,0.122403
lugworm_dec_eco,synth_cells,54459
lugworm_dec_eco,timed_endpoints,79398
lugworm_dec_eco,wire_length_um,2.93064e+06
