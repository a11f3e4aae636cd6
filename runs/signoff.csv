name,figure,value
andong_uhc,bench_hit_latency_cycles,5
andong_uhc,bench_mbist_cycles,10320
andong_uhc,bench_qh_fetch_cycles,7.25
andong_uhc,bench_workload_end_ns,1.03833e+06
andong_uhc,bench_workload_start_ns,622371
andong_uhc,cell_area_um2,1.0635e+06
andong_uhc,core_area_um2,4.03395e+06
andong_uhc,die_area_um2,7.3984e+06
andong_uhc,excepted_endpoints,60148
andong_uhc,exceptions,43
andong_uhc,hold_slack_ns,0.072744
andong_uhc,max_delays_ns,110.398
andong_uhc,period_ns,7.299
andong_uhc,power_mw,45.6806
andong_uhc,setup_slack_ns,0.272507
andong_uhc,synth_cells,41852
andong_uhc,timed_endpoints,115790
andong_uhc,wire_length_um,5.66325e+06
