name,figure,value
estimator,bench_cycles_per_pass,256
estimator,cell_area_um2,5172.77
estimator,core_area_um2,141916
estimator,die_area_um2,144910
estimator,excepted_endpoints,12530
estimator,exceptions,33
estimator,hold_slack_ns,0.009031
estimator,max_delays_ns,6.888
estimator,period_ns,0.888
estimator,power_mw,312.882
estimator,setup_slack_ns,0.009173
estimator,synth_cells,27243
estimator,timed_endpoints,34366
estimator,wire_length_um,759473
lane_tile,cell_area_um2,5629.05
lane_tile,core_area_um2,8929.96
lane_tile,die_area_um2,9255.62
lane_tile,excepted_endpoints,3447
lane_tile,exceptions,2
lane_tile,hold_slack_ns,0.007604
lane_tile,max_delays_ns,4
lane_tile,period_ns,0.888
lane_tile,power_mw,23.7279
lane_tile,setup_slack_ns,0.005917
lane_tile,synth_cells,38590
lane_tile,timed_endpoints,17241
lane_tile,wire_length_um,211255
