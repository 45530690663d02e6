name,figure,value
rcu_port,bench_port_reencode_mpixel_s,800
rcu_port,bench_steady_from_ns,2750
rcu_port,bench_steady_to_ns,26320
rcu_port,cell_area_um2,17343.5
rcu_port,core_area_um2,26244
rcu_port,die_area_um2,26948.5
rcu_port,excepted_endpoints,108
rcu_port,exceptions,14
rcu_port,hold_slack_ns,0.007746
rcu_port,max_delays_ns,1.25
rcu_port,period_ns,1.25
rcu_port,power_mw,16.4868
rcu_port,setup_slack_ns,0.00629
rcu_port,synth_cells,116769
rcu_port,timed_endpoints,94331
rcu_port,wire_length_um,634961
