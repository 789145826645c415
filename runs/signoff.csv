name,figure,value
ladysmith_lin,bench_cal_cycles,7380
ladysmith_lin,bench_chain_latency,3
ladysmith_lin,bench_corrected_samples,25034
ladysmith_lin,bench_correction_latency,12
ladysmith_lin,bench_stream_cycles,12517
ladysmith_lin,cell_area_um2,8637.34
ladysmith_lin,core_area_um2,22842.8
ladysmith_lin,correction_samples_per_cycle,2
ladysmith_lin,die_area_um2,24261.1
ladysmith_lin,excepted_endpoints,1034
ladysmith_lin,exceptions,9
ladysmith_lin,hold_slack_ns,0.014874
ladysmith_lin,max_delays_ns,0.833
ladysmith_lin,period_ns,0.833
ladysmith_lin,power_mw,58.0078
ladysmith_lin,setup_slack_ns,0.045672
ladysmith_lin,synth_cells,58095
ladysmith_lin,timed_endpoints,38217
ladysmith_lin,wire_length_um,286057
ladysmith_lin_eco,bench_cal_cycles,7380
ladysmith_lin_eco,bench_chain_latency,3
ladysmith_lin_eco,bench_corrected_samples,25034
ladysmith_lin_eco,bench_correction_latency,12
ladysmith_lin_eco,bench_stream_cycles,12517
ladysmith_lin_eco,cell_area_um2,8633.28
ladysmith_lin_eco,core_area_um2,22842.8
ladysmith_lin_eco,correction_samples_per_cycle,2
ladysmith_lin_eco,die_area_um2,24261.1
ladysmith_lin_eco,excepted_endpoints,1036
ladysmith_lin_eco,exceptions,9
ladysmith_lin_eco,hold_slack_ns,0.014874
ladysmith_lin_eco,max_delays_ns,0.833
ladysmith_lin_eco,period_ns,0.833
ladysmith_lin_eco,power_mw,57.9623
ladysmith_lin_eco,setup_slack_ns,0.045689
ladysmith_lin_eco,synth_cells,57078
ladysmith_lin_eco,timed_endpoints,38152
ladysmith_lin_eco,wire_length_um,286126
ladysmith_lin_eco2,bench_cal_cycles,7380
ladysmith_lin_eco2,bench_chain_latency,3
ladysmith_lin_eco2,bench_corrected_samples,25034
ladysmith_lin_eco2,bench_correction_latency,12
ladysmith_lin_eco2,bench_stream_cycles,12517
ladysmith_lin_eco2,cell_area_um2,8620.67
ladysmith_lin_eco2,core_area_um2,22842.8
ladysmith_lin_eco2,correction_samples_per_cycle,2
ladysmith_lin_eco2,die_area_um2,24261.1
ladysmith_lin_eco2,excepted_endpoints,1054
ladysmith_lin_eco2,exceptions,9
ladysmith_lin_eco2,hold_slack_ns,0.014873
ladysmith_lin_eco2,max_delays_ns,0.833
ladysmith_lin_eco2,period_ns,0.833
ladysmith_lin_eco2,power_mw,57.9963
ladysmith_lin_eco2,setup_slack_ns,0.045175
ladysmith_lin_eco2,synth_cells,57293
ladysmith_lin_eco2,timed_endpoints,37907
ladysmith_lin_eco2,wire_length_um,286788
ladysmith_lin_eco3,bench_cal_cycles,7380
ladysmith_lin_eco3,bench_chain_latency,3
ladysmith_lin_eco3,bench_corrected_samples,25034
ladysmith_lin_eco3,bench_correction_latency,12
ladysmith_lin_eco3,bench_stream_cycles,12517
ladysmith_lin_eco3,cell_area_um2,8623.34
ladysmith_lin_eco3,core_area_um2,22842.8
ladysmith_lin_eco3,correction_samples_per_cycle,2
ladysmith_lin_eco3,die_area_um2,24261.1
ladysmith_lin_eco3,excepted_endpoints,1054
ladysmith_lin_eco3,exceptions,9
ladysmith_lin_eco3,hold_slack_ns,0.014873
ladysmith_lin_eco3,max_delays_ns,0.833
ladysmith_lin_eco3,period_ns,0.833
ladysmith_lin_eco3,power_mw,57.9972
ladysmith_lin_eco3,setup_slack_ns,0.045227
ladysmith_lin_eco3,synth_cells,56919
ladysmith_lin_eco3,timed_endpoints,37907
ladysmith_lin_eco3,wire_length_um,286946
