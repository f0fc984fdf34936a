name,figure,value
jtx,bench_latency_cycles,20
jtx,bench_subcarrier_cycles,10
jtx,cell_area_um2,12247
jtx,core_area_um2,41287.2
jtx,die_area_um2,42437.7
jtx,excepted_endpoints,4230
jtx,exceptions,12
jtx,hold_slack_ns,0.005775
jtx,max_delays_ns,11
jtx,period_ns,1
jtx,power_mw,49.9712
jtx,setup_slack_ns,0.03252
jtx,synth_cells,68106
jtx,timed_endpoints,52487
jtx,wire_length_um,537686
