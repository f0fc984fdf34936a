name,figure,value
jtx,bench_latency_cycles,20
jtx,bench_subcarrier_cycles,10
jtx,cell_area_um2,11267.6
jtx,core_area_um2,38509
jtx,die_area_um2,39616.2
jtx,excepted_endpoints,4188
jtx,exceptions,12
jtx,hold_slack_ns,0.00757
jtx,max_delays_ns,11
jtx,period_ns,1
jtx,power_mw,49.2288
jtx,setup_slack_ns,0.037186
jtx,synth_cells,60886
jtx,timed_endpoints,41261
jtx,wire_length_um,547832
jtx_1g2,bench_latency_cycles,20
jtx_1g2,bench_subcarrier_cycles,10
jtx_1g2,cell_area_um2,11866.4
jtx_1g2,core_area_um2,38509
jtx_1g2,die_area_um2,39616.2
jtx_1g2,excepted_endpoints,4190
jtx_1g2,exceptions,12
jtx_1g2,hold_slack_ns,0.003613
jtx_1g2,max_delays_ns,10.833
jtx_1g2,period_ns,0.833
jtx_1g2,power_mw,57.3501
jtx_1g2,setup_slack_ns,0.017473
jtx_1g2,synth_cells,61734
jtx_1g2,timed_endpoints,47857
jtx_1g2,wire_length_um,589196
