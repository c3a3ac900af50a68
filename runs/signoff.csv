name,figure,value
nqe,bench_cmd_cycles_per_command,2
nqe,bench_cmd_latency_cycles,5
nqe,bench_cpl_cycles_per_completion,1
nqe,bench_cpl_latency_cycles,5
nqe,cell_area_um2,18662.5
nqe,core_area_um2,65949.4
nqe,die_area_um2,68248.4
nqe,excepted_endpoints,360
nqe,exceptions,18
nqe,hold_slack_ns,0.008834
nqe,max_delays_ns,10.909
nqe,period_ns,0.909
nqe,power_mw,114.769
nqe,setup_slack_ns,0.074046
nqe,synth_cells,104648
nqe,timed_endpoints,108880
nqe,wire_length_um,1.15154e+06
