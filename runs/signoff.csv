name,figure,value
jtx,bench_latency_cycles,20
jtx,bench_subcarrier_cycles,10
jtx,cell_area_um2,11298.2
jtx,core_area_um2,38509
jtx,die_area_um2,39616.2
jtx,excepted_endpoints,4132
jtx,exceptions,12
jtx,hold_slack_ns,0.008752
jtx,max_delays_ns,11
jtx,period_ns,1
jtx,power_mw,49.4517
jtx,setup_slack_ns,0.038181
jtx,synth_cells,60836
jtx,timed_endpoints,41242
jtx,wire_length_um,549869
jtx_1g2,bench_latency_cycles,20
jtx_1g2,bench_subcarrier_cycles,10
jtx_1g2,cell_area_um2,11901.8
jtx_1g2,core_area_um2,38509
jtx_1g2,die_area_um2,39616.2
jtx_1g2,excepted_endpoints,4134
jtx_1g2,exceptions,12
jtx_1g2,hold_slack_ns,0.009141
jtx_1g2,max_delays_ns,10.833
jtx_1g2,period_ns,0.833
jtx_1g2,power_mw,57.9218
jtx_1g2,setup_slack_ns,0.002202
jtx_1g2,synth_cells,61332
jtx_1g2,timed_endpoints,47830
jtx_1g2,wire_length_um,587018
