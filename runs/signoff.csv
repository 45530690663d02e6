name,figure,value
rcu_port,bench_port_reencode_mpixel_s,800
rcu_port,bench_steady_from_ns,2750
rcu_port,bench_steady_to_ns,26320
rcu_port,cell_area_um2,17316.8
rcu_port,core_area_um2,26244
rcu_port,die_area_um2,26948.5
rcu_port,excepted_endpoints,108
rcu_port,exceptions,14
rcu_port,hold_slack_ns,0.00232
rcu_port,max_delays_ns,1.25
rcu_port,period_ns,1.25
rcu_port,power_mw,15.4118
rcu_port,setup_slack_ns,0.004407
rcu_port,synth_cells,116769
rcu_port,timed_endpoints,94331
rcu_port,wire_length_um,650867
rcu_port_eco,bench_port_reencode_mpixel_s,800
rcu_port_eco,bench_steady_from_ns,2830
rcu_port_eco,bench_steady_to_ns,26338
rcu_port_eco,cell_area_um2,17372.4
rcu_port_eco,core_area_um2,26244
rcu_port_eco,die_area_um2,26948.5
rcu_port_eco,excepted_endpoints,138
rcu_port_eco,exceptions,14
rcu_port_eco,hold_slack_ns,0.005024
rcu_port_eco,max_delays_ns,1.25
rcu_port_eco,period_ns,1.25
rcu_port_eco,power_mw,15.2778
rcu_port_eco,setup_slack_ns,0.026415
rcu_port_eco,synth_cells,116893
rcu_port_eco,timed_endpoints,94884
rcu_port_eco,wire_length_um,614488
rcu_top,bench_port_reencode_mpixel_s,800
rcu_top,bench_steady_from_ns,2750
rcu_top,bench_steady_to_ns,26320
rcu_top,cell_area_um2,5836.33
rcu_top,core_area_um2,265208
rcu_top,die_area_um2,267707
rcu_top,excepted_endpoints,188
rcu_top,exceptions,13
rcu_top,hold_slack_ns,0.010442
rcu_top,max_delays_ns,1.25
rcu_top,period_ns,1.25
rcu_top,power_mw,143.924
rcu_top,setup_slack_ns,0.003742
rcu_top,synth_cells,23331
rcu_top,timed_endpoints,37768
rcu_top,wire_length_um,701840
rcu_top_eco,bench_port_reencode_mpixel_s,800
rcu_top_eco,bench_steady_from_ns,2830
rcu_top_eco,bench_steady_to_ns,26338
rcu_top_eco,cell_area_um2,6084
rcu_top_eco,core_area_um2,265208
rcu_top_eco,die_area_um2,267707
rcu_top_eco,excepted_endpoints,184
rcu_top_eco,exceptions,13
rcu_top_eco,hold_slack_ns,0.009426
rcu_top_eco,max_delays_ns,1.25
rcu_top_eco,period_ns,1.25
rcu_top_eco,power_mw,143.413
rcu_top_eco,setup_slack_ns,0.007881
rcu_top_eco,synth_cells,24583
rcu_top_eco,timed_endpoints,38944
rcu_top_eco,wire_length_um,768746
