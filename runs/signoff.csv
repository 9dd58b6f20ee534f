name,figure,value
frq_port,bench_answer_to_completion_cycles,19
frq_port,bench_bound_reissue_wait_max_cycles,319
frq_port,bench_bound_reissue_wait_min_cycles,285
frq_port,bench_cycles,2458
frq_port,bench_header_latency_cycles,9
frq_port,bench_reissue_delay_cycles,140
frq_port,bench_req_beats_per_kcycle,2000
frq_port,bench_rsp_beats_per_kcycle,1941
frq_port,bench_tag_reuse_cycles,5
frq_port,bench_tx_idle_cycles,0
frq_port,cell_area_um2,7605.21
frq_port,core_area_um2,10394
frq_port,die_area_um2,10633.4
frq_port,excepted_endpoints,3047
frq_port,exceptions,19
frq_port,hold_slack_ns,0.004333
frq_port,max_delays_ns,11
frq_port,multicycles,-1
frq_port,period_ns,1
frq_port,power_mw,4.98112
frq_port,setup_slack_ns,0.002263
frq_port,synth_cells,27578
frq_port,timed_endpoints,46671
frq_port,wire_length_um,301194
