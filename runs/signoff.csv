name,figure,value
eder_sre,bench_cycles_per_detection,27476
eder_sre,bench_lanes,6
eder_sre,cell_area_um2,17544.4
eder_sre,core_area_um2,48838.6
eder_sre,die_area_um2,49798
eder_sre,excepted_endpoints,321
eder_sre,exceptions,20
eder_sre,hold_slack_ns,0.000547
eder_sre,lane_cycles_per_detection,164856
eder_sre,max_delays_ns,10.941
eder_sre,period_ns,0.941
eder_sre,power_mw,46.0657
eder_sre,setup_slack_ns,0.033682
eder_sre,synth_cells,119494
eder_sre,timed_endpoints,66971
eder_sre,wire_length_um,962010
eder_sre_empty_orders,bench_cycles_per_detection,27476
eder_sre_empty_orders,bench_lanes,6
eder_sre_empty_orders,cell_area_um2,16991.2
eder_sre_empty_orders,core_area_um2,48838.6
eder_sre_empty_orders,die_area_um2,49798
eder_sre_empty_orders,excepted_endpoints,321
eder_sre_empty_orders,exceptions,20
eder_sre_empty_orders,hold_slack_ns,0.000224
eder_sre_empty_orders,lane_cycles_per_detection,164856
eder_sre_empty_orders,max_delays_ns,10.941
eder_sre_empty_orders,period_ns,0.941
eder_sre_empty_orders,power_mw,45.0703
eder_sre_empty_orders,setup_slack_ns,0.025333
eder_sre_empty_orders,synth_cells,115122
eder_sre_empty_orders,timed_endpoints,64916
eder_sre_empty_orders,wire_length_um,932157
