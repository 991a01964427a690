name,figure,value
pifo_sched-1000,bench_deq_latency_cycles,4
pifo_sched-1000,bench_deq_mpps,1000
pifo_sched-1000,bench_enq_mpps,1000
pifo_sched-1000,bench_idle_end_ns,6133.5
pifo_sched-1000,bench_idle_start_ns,3133.5
pifo_sched-1000,bench_window_end_ns,6455.5
pifo_sched-1000,bench_window_start_ns,3453.5
pifo_sched-1000,cell_area_um2,8152.87
pifo_sched-1000,core_area_um2,15242.5
pifo_sched-1000,die_area_um2,15795.9
pifo_sched-1000,excepted_endpoints,336
pifo_sched-1000,exceptions,10
pifo_sched-1000,hold_slack_ns,0.00848
pifo_sched-1000,max_delays_ns,1
pifo_sched-1000,period_ns,1
pifo_sched-1000,power_mw,74.5478
pifo_sched-1000,setup_slack_ns,0.057758
pifo_sched-1000,synth_cells,48509
pifo_sched-1000,timed_endpoints,45398
pifo_sched-1000,wire_length_um,386840
pifo_sched-850,bench_deq_latency_cycles,4
pifo_sched-850,bench_deq_mpps,850.3
pifo_sched-850,bench_enq_mpps,850.3
pifo_sched-850,bench_idle_end_ns,7184.8
pifo_sched-850,bench_idle_start_ns,3656.8
pifo_sched-850,bench_window_end_ns,7504.6
pifo_sched-850,bench_window_start_ns,3974.3
pifo_sched-850,cell_area_um2,7904.72
pifo_sched-850,core_area_um2,15242.5
pifo_sched-850,die_area_um2,15795.9
pifo_sched-850,excepted_endpoints,336
pifo_sched-850,exceptions,10
pifo_sched-850,hold_slack_ns,0.008932
pifo_sched-850,max_delays_ns,1.176
pifo_sched-850,period_ns,1.176
pifo_sched-850,power_mw,67.6781
pifo_sched-850,setup_slack_ns,0.053814
pifo_sched-850,synth_cells,48171
pifo_sched-850,timed_endpoints,45398
pifo_sched-850,wire_length_um,373588
pifo_sched-eco1000,bench_deq_latency_cycles,4
pifo_sched-eco1000,bench_deq_mpps,1000
pifo_sched-eco1000,bench_enq_mpps,1000
pifo_sched-eco1000,bench_idle_end_ns,6133.5
pifo_sched-eco1000,bench_idle_start_ns,3133.5
pifo_sched-eco1000,bench_window_end_ns,6455.5
pifo_sched-eco1000,bench_window_start_ns,3453.5
pifo_sched-eco1000,cell_area_um2,7982.4
pifo_sched-eco1000,core_area_um2,18990.2
pifo_sched-eco1000,die_area_um2,19607.2
pifo_sched-eco1000,excepted_endpoints,336
pifo_sched-eco1000,exceptions,10
pifo_sched-eco1000,hold_slack_ns,0.009364
pifo_sched-eco1000,max_delays_ns,1
pifo_sched-eco1000,period_ns,1
pifo_sched-eco1000,power_mw,76.3107
pifo_sched-eco1000,setup_slack_ns,0.050184
pifo_sched-eco1000,synth_cells,48977
pifo_sched-eco1000,timed_endpoints,45154
pifo_sched-eco1000,wire_length_um,396784
pifo_sched-eco850,bench_deq_latency_cycles,4
pifo_sched-eco850,bench_deq_mpps,850.3
pifo_sched-eco850,bench_enq_mpps,850.3
pifo_sched-eco850,bench_idle_end_ns,7184.8
pifo_sched-eco850,bench_idle_start_ns,3656.8
pifo_sched-eco850,bench_window_end_ns,7504.6
pifo_sched-eco850,bench_window_start_ns,3974.3
pifo_sched-eco850,cell_area_um2,7670.64
pifo_sched-eco850,core_area_um2,18990.2
pifo_sched-eco850,die_area_um2,19607.2
pifo_sched-eco850,excepted_endpoints,336
pifo_sched-eco850,exceptions,10
pifo_sched-eco850,hold_slack_ns,0.008987
pifo_sched-eco850,max_delays_ns,1.176
pifo_sched-eco850,period_ns,1.176
pifo_sched-eco850,power_mw,68.9407
pifo_sched-eco850,setup_slack_ns,0.068468
pifo_sched-eco850,synth_cells,46755
pifo_sched-eco850,timed_endpoints,45154
pifo_sched-eco850,wire_length_um,372145
pifo_sched-metal1000,bench_deq_latency_cycles,4
pifo_sched-metal1000,bench_deq_mpps,1000
pifo_sched-metal1000,bench_enq_mpps,1000
pifo_sched-metal1000,bench_idle_end_ns,6133.5
pifo_sched-metal1000,bench_idle_start_ns,3133.5
pifo_sched-metal1000,bench_window_end_ns,6455.5
pifo_sched-metal1000,bench_window_start_ns,3453.5
pifo_sched-metal1000,cell_area_um2,7982.4
pifo_sched-metal1000,core_area_um2,18990.2
pifo_sched-metal1000,die_area_um2,19607.2
pifo_sched-metal1000,excepted_endpoints,336
pifo_sched-metal1000,exceptions,10
pifo_sched-metal1000,hold_slack_ns,0.009364
pifo_sched-metal1000,max_delays_ns,1
pifo_sched-metal1000,period_ns,1
pifo_sched-metal1000,power_mw,76.3112
pifo_sched-metal1000,setup_slack_ns,0.050184
pifo_sched-metal1000,synth_cells,48241
pifo_sched-metal1000,timed_endpoints,45154
pifo_sched-metal1000,wire_length_um,397049
pifo_sched-metal850,bench_deq_latency_cycles,4
pifo_sched-metal850,bench_deq_mpps,850.3
pifo_sched-metal850,bench_enq_mpps,850.3
pifo_sched-metal850,bench_idle_end_ns,7184.8
pifo_sched-metal850,bench_idle_start_ns,3656.8
pifo_sched-metal850,bench_window_end_ns,7504.6
pifo_sched-metal850,bench_window_start_ns,3974.3
pifo_sched-metal850,cell_area_um2,7670.64
pifo_sched-metal850,core_area_um2,18990.2
pifo_sched-metal850,die_area_um2,19607.2
pifo_sched-metal850,excepted_endpoints,336
pifo_sched-metal850,exceptions,10
pifo_sched-metal850,hold_slack_ns,0.008987
pifo_sched-metal850,max_delays_ns,1.176
pifo_sched-metal850,period_ns,1.176
pifo_sched-metal850,power_mw,68.9417
pifo_sched-metal850,setup_slack_ns,0.068362
pifo_sched-metal850,synth_cells,46821
pifo_sched-metal850,timed_endpoints,45154
pifo_sched-metal850,wire_length_um,372372
