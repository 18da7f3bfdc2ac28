name,figure,value
zvt,bench_cycles_per_kcluster,1000
zvt,bench_decision_latency,2304
zvt,bench_sustained_cycles_per_kcluster,1300
zvt,cell_area_um2,8853.85
zvt,core_area_um2,26525.1
zvt,die_area_um2,27989.8
zvt,excepted_endpoints,1656
zvt,exceptions,18
zvt,hold_slack_ns,0.003845
zvt,max_delays_ns,0.941
zvt,period_ns,0.941
zvt,power_mw,84.6768
zvt,setup_slack_ns,0.010247
zvt,synth_cells,51228
zvt,timed_endpoints,44816
zvt,wire_length_um,305528
