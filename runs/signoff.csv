name,figure,value
port,bench_latency_cycles,7
port,bench_port_flits_per_kcycle,1000
port,cell_area_um2,6828.92
port,core_area_um2,20139.1
port,die_area_um2,20803.9
port,excepted_endpoints,344
port,exceptions,12
port,hold_slack_ns,0.007765
port,max_delays_ns,10.8533
port,period_ns,0.853333
port,power_mw,41.5752
port,setup_slack_ns,0.00902
port,synth_cells,39295
port,timed_endpoints,33964
port,wire_length_um,352572
