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
