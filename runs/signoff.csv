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
cpr16,bench_cycles,11620
cpr16,bench_latency_cycles,16
cpr16,bench_throughput_pct,100
cpr16,cell_area_um2,9677.37
cpr16,core_area_um2,24710.2
cpr16,die_area_um2,25057.9
cpr16,excepted_endpoints,30
cpr16,exceptions,8
cpr16,hold_slack_ns,0.005633
cpr16,max_delays_ns,0.889
cpr16,period_ns,0.889
cpr16,power_mw,112.945
cpr16,setup_slack_ns,0.019373
cpr16,synth_cells,60593
cpr16,timed_endpoints,45151
cpr16,wire_length_um,321132
cpr16_1200,bench_cycles,11620
cpr16_1200,bench_latency_cycles,16
cpr16_1200,bench_throughput_pct,100
cpr16_1200,cell_area_um2,9623.38
cpr16_1200,core_area_um2,24710.2
cpr16_1200,die_area_um2,25057.9
cpr16_1200,excepted_endpoints,30
cpr16_1200,exceptions,8
cpr16_1200,hold_slack_ns,0.005511
cpr16_1200,max_delays_ns,0.833
cpr16_1200,period_ns,0.833
cpr16_1200,power_mw,118.63
cpr16_1200,setup_slack_ns,0.01697
cpr16_1200,synth_cells,60962
cpr16_1200,timed_endpoints,45155
cpr16_1200,wire_length_um,317566
cpr16_1200_eco2,bench_cycles,11620
cpr16_1200_eco2,bench_latency_cycles,16
cpr16_1200_eco2,bench_throughput_pct,100
cpr16_1200_eco2,cell_area_um2,9802.25
cpr16_1200_eco2,core_area_um2,24710.2
cpr16_1200_eco2,die_area_um2,25057.9
cpr16_1200_eco2,excepted_endpoints,30
cpr16_1200_eco2,exceptions,8
cpr16_1200_eco2,hold_slack_ns,0.005366
cpr16_1200_eco2,max_delays_ns,0.833
cpr16_1200_eco2,period_ns,0.833
cpr16_1200_eco2,power_mw,118.769
cpr16_1200_eco2,setup_slack_ns,0.020216
cpr16_1200_eco2,synth_cells,60154
cpr16_1200_eco2,timed_endpoints,45421
cpr16_1200_eco2,wire_length_um,322833
cpr16_1200_eco3,bench_cycles,11620
cpr16_1200_eco3,bench_latency_cycles,16
cpr16_1200_eco3,bench_throughput_pct,100
cpr16_1200_eco3,cell_area_um2,9802.25
cpr16_1200_eco3,core_area_um2,24710.2
cpr16_1200_eco3,die_area_um2,25057.9
cpr16_1200_eco3,excepted_endpoints,14
cpr16_1200_eco3,exceptions,8
cpr16_1200_eco3,hold_slack_ns,0.005366
cpr16_1200_eco3,max_delays_ns,0.833
cpr16_1200_eco3,period_ns,0.833
cpr16_1200_eco3,power_mw,118.77
cpr16_1200_eco3,setup_slack_ns,0.020216
cpr16_1200_eco3,synth_cells,59750
cpr16_1200_eco3,timed_endpoints,45418
cpr16_1200_eco3,wire_length_um,322833
cpr16_1200_spare,bench_cycles,11620
cpr16_1200_spare,bench_latency_cycles,16
cpr16_1200_spare,bench_throughput_pct,100
cpr16_1200_spare,cell_area_um2,9802.25
cpr16_1200_spare,core_area_um2,24710.2
cpr16_1200_spare,die_area_um2,25057.9
cpr16_1200_spare,excepted_endpoints,30
cpr16_1200_spare,exceptions,8
cpr16_1200_spare,hold_slack_ns,0.005527
cpr16_1200_spare,max_delays_ns,0.833
cpr16_1200_spare,period_ns,0.833
cpr16_1200_spare,power_mw,118.768
cpr16_1200_spare,setup_slack_ns,0.020216
cpr16_1200_spare,synth_cells,60962
cpr16_1200_spare,timed_endpoints,45419
cpr16_1200_spare,wire_length_um,322147
cpr16_eco1,bench_cycles,11620
cpr16_eco1,bench_latency_cycles,16
cpr16_eco1,bench_throughput_pct,100
cpr16_eco1,cell_area_um2,9679.46
cpr16_eco1,core_area_um2,24710.2
cpr16_eco1,die_area_um2,25057.9
cpr16_eco1,excepted_endpoints,30
cpr16_eco1,exceptions,8
cpr16_eco1,hold_slack_ns,0.005633
cpr16_eco1,max_delays_ns,0.889
cpr16_eco1,period_ns,0.889
cpr16_eco1,power_mw,112.947
cpr16_eco1,setup_slack_ns,0.019373
cpr16_eco1,synth_cells,60630
cpr16_eco1,timed_endpoints,45155
cpr16_eco1,wire_length_um,321256
cpr16_eco3,bench_cycles,11620
cpr16_eco3,bench_latency_cycles,16
cpr16_eco3,bench_throughput_pct,100
cpr16_eco3,cell_area_um2,9679.46
cpr16_eco3,core_area_um2,24710.2
cpr16_eco3,die_area_um2,25057.9
cpr16_eco3,excepted_endpoints,14
cpr16_eco3,exceptions,8
cpr16_eco3,hold_slack_ns,0.005633
cpr16_eco3,max_delays_ns,0.889
cpr16_eco3,period_ns,0.889
cpr16_eco3,power_mw,112.948
cpr16_eco3,setup_slack_ns,0.019373
cpr16_eco3,synth_cells,60231
cpr16_eco3,timed_endpoints,45152
cpr16_eco3,wire_length_um,321256
cpr20,bench_cycles,12216
cpr20,bench_latency_cycles,16
cpr20,bench_throughput_pct,100
cpr20,cell_area_um2,12030
cpr20,core_area_um2,30596.8
cpr20,die_area_um2,30983.5
cpr20,excepted_endpoints,14
cpr20,exceptions,8
cpr20,hold_slack_ns,0.00556
cpr20,max_delays_ns,0.889
cpr20,period_ns,0.889
cpr20,power_mw,138.516
cpr20,setup_slack_ns,0.036276
cpr20,synth_cells,74813
cpr20,timed_endpoints,55956
cpr20,wire_length_um,403815
