name,figure,value
pifo_sched,bench_deq_latency_cycles,4
pifo_sched,bench_deq_mpps,850.3
pifo_sched,bench_enq_mpps,850.3
pifo_sched,bench_idle_end_ns,7164.8
pifo_sched,bench_idle_start_ns,3636.8
pifo_sched,bench_window_end_ns,7504.6
pifo_sched,bench_window_start_ns,3974.3
pifo_sched,cell_area_um2,7676.78
pifo_sched,core_area_um2,18990.2
pifo_sched,die_area_um2,19607.2
pifo_sched,excepted_endpoints,336
pifo_sched,exceptions,10
pifo_sched,hold_slack_ns,0.001623
pifo_sched,max_delays_ns,1.176
pifo_sched,period_ns,1.176
pifo_sched,power_mw,68.9888
pifo_sched,setup_slack_ns,0.099089
pifo_sched,synth_cells,46304
pifo_sched,timed_endpoints,45154
pifo_sched,wire_length_um,372145
