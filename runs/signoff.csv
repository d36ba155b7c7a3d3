name,figure,value
estimator,bench_cycles_per_pass,256
estimator,cell_area_um2,5784.76
estimator,core_area_um2,141916
estimator,die_area_um2,144910
estimator,excepted_endpoints,12532
estimator,exceptions,33
estimator,hold_slack_ns,0.002884
estimator,max_delays_ns,6.888
estimator,period_ns,0.888
estimator,power_mw,313.856
estimator,setup_slack_ns,0.008786
estimator,synth_cells,27243
estimator,timed_endpoints,34369
estimator,wire_length_um,762815
lane_tile,cell_area_um2,5593.84
lane_tile,core_area_um2,8929.96
lane_tile,die_area_um2,9255.62
lane_tile,excepted_endpoints,3447
lane_tile,exceptions,2
lane_tile,hold_slack_ns,0.006371
lane_tile,max_delays_ns,4
lane_tile,period_ns,0.888
lane_tile,power_mw,23.7452
lane_tile,setup_slack_ns,0.003675
lane_tile,synth_cells,38590
lane_tile,timed_endpoints,17241
lane_tile,wire_length_um,210677
