name,figure,value
cpr,bench_cycles,11024
cpr,bench_latency_cycles,16
cpr,bench_throughput_pct,100
cpr,cell_area_um2,7276.32
cpr,core_area_um2,18787.4
cpr,die_area_um2,19090.7
cpr,excepted_endpoints,30
cpr,exceptions,8
cpr,hold_slack_ns,0.00581
cpr,max_delays_ns,0.889
cpr,period_ns,0.889
cpr,power_mw,85.113
cpr,setup_slack_ns,0.023852
cpr,synth_cells,45669
cpr,timed_endpoints,34721
cpr,wire_length_um,235932
