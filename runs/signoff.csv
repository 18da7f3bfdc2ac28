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
zvt_eco_peak,bench_cycles_per_kcluster,1000
zvt_eco_peak,bench_decision_latency,2304
zvt_eco_peak,bench_sustained_cycles_per_kcluster,1300
zvt_eco_peak,cell_area_um2,8855.02
zvt_eco_peak,core_area_um2,26525.1
zvt_eco_peak,die_area_um2,27989.8
zvt_eco_peak,excepted_endpoints,1656
zvt_eco_peak,exceptions,18
zvt_eco_peak,hold_slack_ns,0.003845
zvt_eco_peak,max_delays_ns,0.941
zvt_eco_peak,period_ns,0.941
zvt_eco_peak,power_mw,84.6777
zvt_eco_peak,setup_slack_ns,0.010247
zvt_eco_peak,synth_cells,51379
zvt_eco_peak,timed_endpoints,44816
zvt_eco_peak,wire_length_um,306426
