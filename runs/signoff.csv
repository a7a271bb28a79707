name,figure,value
dot_id_decoder,bench_dot_latency_max,1217
dot_id_decoder,bench_dot_latency_min,345
dot_id_decoder,bench_score_cycles_per_dot,4
dot_id_decoder,bench_score_lanes,4
dot_id_decoder,bench_score_latency,9
dot_id_decoder,cell_area_um2,695765
dot_id_decoder,core_area_um2,6.30734e+06
dot_id_decoder,die_area_um2,6.36029e+06
dot_id_decoder,excepted_endpoints,9296
dot_id_decoder,exceptions,20
dot_id_decoder,hold_slack_ns,0.050676
dot_id_decoder,max_delays_ns,102.5
dot_id_decoder,period_ns,12.5
dot_id_decoder,power_mw,131.871
dot_id_decoder,score_throughput,16
dot_id_decoder,setup_slack_ns,1.63352
dot_id_decoder,synth_cells,40753
dot_id_decoder,timed_endpoints,58275
dot_id_decoder,wire_length_um,3.94293e+06
dot_id_decoder-release_1_1,bench_dot_latency_max,1217
dot_id_decoder-release_1_1,bench_dot_latency_min,345
dot_id_decoder-release_1_1,bench_score_cycles_per_dot,4
dot_id_decoder-release_1_1,bench_score_lanes,4
dot_id_decoder-release_1_1,bench_score_latency,9
dot_id_decoder-release_1_1,cell_area_um2,696495
dot_id_decoder-release_1_1,core_area_um2,6.30734e+06
dot_id_decoder-release_1_1,die_area_um2,6.36029e+06
dot_id_decoder-release_1_1,excepted_endpoints,9296
dot_id_decoder-release_1_1,exceptions,20
dot_id_decoder-release_1_1,hold_slack_ns,0.050125
dot_id_decoder-release_1_1,max_delays_ns,102.5
dot_id_decoder-release_1_1,period_ns,12.5
dot_id_decoder-release_1_1,power_mw,131.89
dot_id_decoder-release_1_1,score_throughput,16
dot_id_decoder-release_1_1,setup_slack_ns,1.63742
dot_id_decoder-release_1_1,synth_cells,40791
dot_id_decoder-release_1_1,timed_endpoints,58275
dot_id_decoder-release_1_1,wire_length_um,3.97431e+06
dot_id_decoder-release_2_1,bench_dot_latency_max,500
dot_id_decoder-release_2_1,bench_dot_latency_min,159
dot_id_decoder-release_2_1,bench_score_cycles_per_dot,1.992
dot_id_decoder-release_2_1,bench_score_lanes,8
dot_id_decoder-release_2_1,bench_score_latency,8
dot_id_decoder-release_2_1,cell_area_um2,773835
dot_id_decoder-release_2_1,core_area_um2,6.30734e+06
dot_id_decoder-release_2_1,die_area_um2,6.36029e+06
dot_id_decoder-release_2_1,excepted_endpoints,9334
dot_id_decoder-release_2_1,exceptions,20
dot_id_decoder-release_2_1,hold_slack_ns,0.09526
dot_id_decoder-release_2_1,max_delays_ns,102.5
dot_id_decoder-release_2_1,period_ns,12.5
dot_id_decoder-release_2_1,power_mw,140.154
dot_id_decoder-release_2_1,score_throughput,15.936
dot_id_decoder-release_2_1,setup_slack_ns,1.54279
dot_id_decoder-release_2_1,synth_cells,44526
dot_id_decoder-release_2_1,timed_endpoints,64477
dot_id_decoder-release_2_1,wire_length_um,4.34059e+06
dot_id_decoder-release_2_2,bench_dot_latency_max,500
dot_id_decoder-release_2_2,bench_dot_latency_min,159
dot_id_decoder-release_2_2,bench_score_cycles_per_dot,1.992
dot_id_decoder-release_2_2,bench_score_lanes,8
dot_id_decoder-release_2_2,bench_score_latency,8
dot_id_decoder-release_2_2,cell_area_um2,773835
dot_id_decoder-release_2_2,core_area_um2,6.30734e+06
dot_id_decoder-release_2_2,die_area_um2,6.36029e+06
dot_id_decoder-release_2_2,excepted_endpoints,9334
dot_id_decoder-release_2_2,exceptions,20
dot_id_decoder-release_2_2,hold_slack_ns,0.095259
dot_id_decoder-release_2_2,max_delays_ns,102.5
dot_id_decoder-release_2_2,period_ns,12.5
dot_id_decoder-release_2_2,power_mw,140.157
dot_id_decoder-release_2_2,score_throughput,15.936
dot_id_decoder-release_2_2,setup_slack_ns,0.632173
dot_id_decoder-release_2_2,synth_cells,44703
dot_id_decoder-release_2_2,timed_endpoints,64477
dot_id_decoder-release_2_2,wire_length_um,4.34644e+06
dot_id_decoder-release_2_3,bench_dot_latency_max,509
dot_id_decoder-release_2_3,bench_dot_latency_min,157
dot_id_decoder-release_2_3,bench_score_cycles_per_dot,1.985
dot_id_decoder-release_2_3,bench_score_lanes,8
dot_id_decoder-release_2_3,bench_score_latency,8
dot_id_decoder-release_2_3,cell_area_um2,841779
dot_id_decoder-release_2_3,core_area_um2,6.30734e+06
dot_id_decoder-release_2_3,die_area_um2,6.36029e+06
dot_id_decoder-release_2_3,excepted_endpoints,9592
dot_id_decoder-release_2_3,exceptions,20
dot_id_decoder-release_2_3,hold_slack_ns,0.100087
dot_id_decoder-release_2_3,max_delays_ns,102.5
dot_id_decoder-release_2_3,period_ns,12.5
dot_id_decoder-release_2_3,power_mw,144.783
dot_id_decoder-release_2_3,score_throughput,15.88
dot_id_decoder-release_2_3,setup_slack_ns,0.322389
dot_id_decoder-release_2_3,synth_cells,46987
dot_id_decoder-release_2_3,timed_endpoints,65972
dot_id_decoder-release_2_3,wire_length_um,5.5031e+06
dot_id_decoder-release_3_0,bench_dot_latency_max,500
dot_id_decoder-release_3_0,bench_dot_latency_min,159
dot_id_decoder-release_3_0,bench_score_cycles_per_dot,1.992
dot_id_decoder-release_3_0,bench_score_lanes,8
dot_id_decoder-release_3_0,bench_score_latency,8
dot_id_decoder-release_3_0,cell_area_um2,769693
dot_id_decoder-release_3_0,core_area_um2,5.07828e+06
dot_id_decoder-release_3_0,die_area_um2,5.1258e+06
dot_id_decoder-release_3_0,excepted_endpoints,9332
dot_id_decoder-release_3_0,exceptions,20
dot_id_decoder-release_3_0,hold_slack_ns,0.107913
dot_id_decoder-release_3_0,max_delays_ns,102.5
dot_id_decoder-release_3_0,period_ns,12.5
dot_id_decoder-release_3_0,power_mw,139.675
dot_id_decoder-release_3_0,score_throughput,15.936
dot_id_decoder-release_3_0,setup_slack_ns,1.56363
dot_id_decoder-release_3_0,synth_cells,44824
dot_id_decoder-release_3_0,timed_endpoints,64419
dot_id_decoder-release_3_0,wire_length_um,4.12008e+06
dot_id_decoder-release_3_1,bench_dot_latency_max,509
dot_id_decoder-release_3_1,bench_dot_latency_min,157
dot_id_decoder-release_3_1,bench_score_cycles_per_dot,1.985
dot_id_decoder-release_3_1,bench_score_lanes,8
dot_id_decoder-release_3_1,bench_score_latency,8
dot_id_decoder-release_3_1,cell_area_um2,791505
dot_id_decoder-release_3_1,core_area_um2,5.07828e+06
dot_id_decoder-release_3_1,die_area_um2,5.1258e+06
dot_id_decoder-release_3_1,excepted_endpoints,9466
dot_id_decoder-release_3_1,exceptions,20
dot_id_decoder-release_3_1,hold_slack_ns,0.105692
dot_id_decoder-release_3_1,max_delays_ns,102.5
dot_id_decoder-release_3_1,period_ns,12.5
dot_id_decoder-release_3_1,power_mw,141.152
dot_id_decoder-release_3_1,score_throughput,15.88
dot_id_decoder-release_3_1,setup_slack_ns,0.968424
dot_id_decoder-release_3_1,synth_cells,46900
dot_id_decoder-release_3_1,timed_endpoints,65714
dot_id_decoder-release_3_1,wire_length_um,4.03785e+06
dot_id_decoder-x8,bench_dot_latency_max,500
dot_id_decoder-x8,bench_dot_latency_min,159
dot_id_decoder-x8,bench_score_cycles_per_dot,1.992
dot_id_decoder-x8,bench_score_lanes,8
dot_id_decoder-x8,bench_score_latency,8
dot_id_decoder-x8,cell_area_um2,763141
dot_id_decoder-x8,core_area_um2,6.30734e+06
dot_id_decoder-x8,die_area_um2,6.36029e+06
dot_id_decoder-x8,excepted_endpoints,9310
dot_id_decoder-x8,exceptions,20
dot_id_decoder-x8,hold_slack_ns,0.096722
dot_id_decoder-x8,max_delays_ns,102.5
dot_id_decoder-x8,period_ns,12.5
dot_id_decoder-x8,power_mw,139.543
dot_id_decoder-x8,score_throughput,15.936
dot_id_decoder-x8,setup_slack_ns,1.30221
dot_id_decoder-x8,synth_cells,44800
dot_id_decoder-x8,timed_endpoints,64257
dot_id_decoder-x8,wire_length_um,4.39946e+06
