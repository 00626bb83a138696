name,figure,value
belukha_ec,bench_cycles,44848
belukha_ec,bench_latency_cycles,8
belukha_ec,bench_latency_max,8
belukha_ec,bench_latency_min,8
belukha_ec,bench_latency_trials,100
belukha_ec,bench_samples_per_cycle,24
belukha_ec,cell_area_um2,13026
belukha_ec,core_area_um2,41964.2
belukha_ec,die_area_um2,43801.7
belukha_ec,excepted_endpoints,2352
belukha_ec,exceptions,34
belukha_ec,hold_slack_ns,0.006038
belukha_ec,latency_spread_cycles,0
belukha_ec,max_delays_ns,1.35
belukha_ec,period_ns,0.9035
belukha_ec,power_mw,113.892
belukha_ec,setup_slack_ns,0.010196
belukha_ec,synth_cells,73202
belukha_ec,timed_endpoints,53124
belukha_ec,wire_length_um,878244
belukha_ec-eco12,bench_cycles,44848
belukha_ec-eco12,bench_latency_cycles,8
belukha_ec-eco12,bench_latency_max,8
belukha_ec-eco12,bench_latency_min,8
belukha_ec-eco12,bench_latency_trials,100
belukha_ec-eco12,bench_samples_per_cycle,24
belukha_ec-eco12,cell_area_um2,13712.3
belukha_ec-eco12,core_area_um2,41964.2
belukha_ec-eco12,die_area_um2,43801.7
belukha_ec-eco12,excepted_endpoints,2368
belukha_ec-eco12,exceptions,34
belukha_ec-eco12,hold_slack_ns,0.005685
belukha_ec-eco12,latency_spread_cycles,0
belukha_ec-eco12,max_delays_ns,1.35
belukha_ec-eco12,period_ns,0.9035
belukha_ec-eco12,power_mw,129.274
belukha_ec-eco12,setup_slack_ns,0.025074
belukha_ec-eco12,synth_cells,78644
belukha_ec-eco12,timed_endpoints,52936
belukha_ec-eco12,wire_length_um,856733
