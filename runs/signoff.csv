name,figure,value
lrc_lane-base,bench_cycles,3368
lrc_lane-base,bench_retire_latency_cycles,14
lrc_lane-base,bench_throughput_pct,97.11
lrc_lane-base,bench_workload_end_ns,3016.2
lrc_lane-base,bench_workload_start_ns,80.6
lrc_lane-base,cell_area_um2,1478.18
lrc_lane-base,core_area_um2,6763.71
lrc_lane-base,die_area_um2,7136.49
lrc_lane-base,excepted_endpoints,0
lrc_lane-base,exceptions,2
lrc_lane-base,hold_slack_ns,0.007853
lrc_lane-base,period_ns,0.943
lrc_lane-base,power_mw,76.5238
lrc_lane-base,setup_slack_ns,0.031696
lrc_lane-base,synth_cells,9029
lrc_lane-base,timed_endpoints,7430
lrc_lane-base,wire_length_um,60838.1
lrc_lane-final,bench_cycles,3420
lrc_lane-final,bench_retire_latency_cycles,14
lrc_lane-final,bench_throughput_pct,96.8
lrc_lane-final,bench_workload_end_ns,3025.6
lrc_lane-final,bench_workload_start_ns,80.6
lrc_lane-final,cell_area_um2,1835.62
lrc_lane-final,core_area_um2,6763.71
lrc_lane-final,die_area_um2,7136.49
lrc_lane-final,excepted_endpoints,0
lrc_lane-final,exceptions,2
lrc_lane-final,hold_slack_ns,0.008422
lrc_lane-final,period_ns,0.943
lrc_lane-final,power_mw,76.7363
lrc_lane-final,setup_slack_ns,0.013246
lrc_lane-final,synth_cells,11936
lrc_lane-final,timed_endpoints,8596
lrc_lane-final,wire_length_um,87700.2
lrc_scrub-base,bench_cycles,3368
lrc_scrub-base,bench_retire_latency_cycles,14
lrc_scrub-base,bench_throughput_pct,97.11
lrc_scrub-base,bench_workload_end_ns,3016.2
lrc_scrub-base,bench_workload_start_ns,80.6
lrc_scrub-base,cell_area_um2,2018.43
lrc_scrub-base,core_area_um2,60667.2
lrc_scrub-base,die_area_um2,61821.8
lrc_scrub-base,excepted_endpoints,0
lrc_scrub-base,exceptions,2
lrc_scrub-base,hold_slack_ns,0.009481
lrc_scrub-base,period_ns,0.943
lrc_scrub-base,power_mw,331.68
lrc_scrub-base,setup_slack_ns,0.005798
lrc_scrub-base,synth_cells,7224
lrc_scrub-base,timed_endpoints,12623
lrc_scrub-base,wire_length_um,138382
lrc_tracker-base,bench_cycles,3368
lrc_tracker-base,bench_retire_latency_cycles,14
lrc_tracker-base,bench_throughput_pct,97.11
lrc_tracker-base,bench_workload_end_ns,3016.2
lrc_tracker-base,bench_workload_start_ns,80.6
lrc_tracker-base,cell_area_um2,7416.7
lrc_tracker-base,core_area_um2,14235.2
lrc_tracker-base,die_area_um2,14771.1
lrc_tracker-base,excepted_endpoints,0
lrc_tracker-base,exceptions,2
lrc_tracker-base,hold_slack_ns,0.003613
lrc_tracker-base,period_ns,0.943
lrc_tracker-base,power_mw,15.95
lrc_tracker-base,setup_slack_ns,0.009196
lrc_tracker-base,synth_cells,39880
lrc_tracker-base,timed_endpoints,44592
lrc_tracker-base,wire_length_um,356003
lrc_tracker-final,bench_cycles,12546
lrc_tracker-final,bench_final_bad_drive_cycles_per_stripe,67
lrc_tracker-final,bench_retire_latency_cycles,14
lrc_tracker-final,bench_throughput_pct,96.8
lrc_tracker-final,bench_workload_end_ns,3025.6
lrc_tracker-final,bench_workload_start_ns,80.6
lrc_tracker-final,cell_area_um2,8048.9
lrc_tracker-final,core_area_um2,14235.2
lrc_tracker-final,die_area_um2,14771.1
lrc_tracker-final,excepted_endpoints,0
lrc_tracker-final,exceptions,2
lrc_tracker-final,hold_slack_ns,0.004931
lrc_tracker-final,period_ns,0.943
lrc_tracker-final,power_mw,16.2945
lrc_tracker-final,setup_slack_ns,0.00637
lrc_tracker-final,synth_cells,44613
lrc_tracker-final,timed_endpoints,46486
lrc_tracker-final,wire_length_um,414492
