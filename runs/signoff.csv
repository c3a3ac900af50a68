name,figure,value
nqe,bench_cmd_cycles_per_command,2
nqe,bench_cmd_latency_cycles,5
nqe,bench_cpl_cycles_per_completion,1
nqe,bench_cpl_latency_cycles,5
nqe,cell_area_um2,14978.1
nqe,core_area_um2,58477.8
nqe,die_area_um2,60643.8
nqe,excepted_endpoints,360
nqe,exceptions,18
nqe,hold_slack_ns,0.011644
nqe,max_delays_ns,10.8
nqe,period_ns,0.8
nqe,power_mw,102.911
nqe,setup_slack_ns,0.035335
nqe,synth_cells,80049
nqe,timed_endpoints,93072
nqe,wire_length_um,1.11158e+06
nqe_eco,bench_cmd_cycles_per_command,2
nqe_eco,bench_cmd_latency_cycles,5
nqe_eco,bench_cpl_cycles_per_completion,1
nqe_eco,bench_cpl_latency_cycles,5
nqe_eco,cell_area_um2,18567.4
nqe_eco,core_area_um2,63430.4
nqe_eco,die_area_um2,65685.1
nqe_eco,excepted_endpoints,360
nqe_eco,exceptions,18
nqe_eco,hold_slack_ns,0.010346
nqe_eco,max_delays_ns,10.909
nqe_eco,period_ns,0.909
nqe_eco,power_mw,112.832
nqe_eco,setup_slack_ns,0.028676
nqe_eco,synth_cells,102871
nqe_eco,timed_endpoints,108876
nqe_eco,wire_length_um,1.1553e+06
