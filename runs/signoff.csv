name,figure,value
regnitz_rrg,bench_activity_end_ns,10036.4
regnitz_rrg,bench_activity_start_ns,4912.3
regnitz_rrg,bench_cycles_per_output,2
regnitz_rrg,cell_area_um2,10033
regnitz_rrg,core_area_um2,25761.6
regnitz_rrg,die_area_um2,28695.3
regnitz_rrg,excepted_endpoints,302
regnitz_rrg,exceptions,12
regnitz_rrg,hold_slack_ns,0.006462
regnitz_rrg,max_delays_ns,0.7692
regnitz_rrg,period_ns,0.8333
regnitz_rrg,power_mw,56.0043
regnitz_rrg,setup_slack_ns,0.091107
regnitz_rrg,synth_cells,54105
regnitz_rrg,timed_endpoints,53656
regnitz_rrg,wire_length_um,450882
regnitz_rrg_1300,bench_activity_end_ns,10036.4
regnitz_rrg_1300,bench_activity_start_ns,4912.3
regnitz_rrg_1300,bench_cycles_per_output,2
regnitz_rrg_1300,cell_area_um2,10033
regnitz_rrg_1300,core_area_um2,25761.6
regnitz_rrg_1300,die_area_um2,28695.3
regnitz_rrg_1300,excepted_endpoints,302
regnitz_rrg_1300,exceptions,12
regnitz_rrg_1300,hold_slack_ns,0.006462
regnitz_rrg_1300,max_delays_ns,0.7692
regnitz_rrg_1300,period_ns,0.7692
regnitz_rrg_1300,power_mw,57.336
regnitz_rrg_1300,setup_slack_ns,0.027007
regnitz_rrg_1300,synth_cells,54105
regnitz_rrg_1300,timed_endpoints,53656
regnitz_rrg_1300,wire_length_um,450882
regnitz_rrg_1300_1_3_1,bench_activity_end_ns,10036.4
regnitz_rrg_1300_1_3_1,bench_activity_start_ns,4912.3
regnitz_rrg_1300_1_3_1,bench_cycles_per_output,2
regnitz_rrg_1300_1_3_1,cell_area_um2,10033
regnitz_rrg_1300_1_3_1,core_area_um2,25761.6
regnitz_rrg_1300_1_3_1,die_area_um2,28695.3
regnitz_rrg_1300_1_3_1,excepted_endpoints,322
regnitz_rrg_1300_1_3_1,exceptions,12
regnitz_rrg_1300_1_3_1,hold_slack_ns,0.005551
regnitz_rrg_1300_1_3_1,max_delays_ns,0.7692
regnitz_rrg_1300_1_3_1,period_ns,0.7692
regnitz_rrg_1300_1_3_1,power_mw,57.3552
regnitz_rrg_1300_1_3_1,setup_slack_ns,0.020813
regnitz_rrg_1300_1_3_1,synth_cells,53936
regnitz_rrg_1300_1_3_1,timed_endpoints,53678
regnitz_rrg_1300_1_3_1,wire_length_um,454372
regnitz_rrg_1_1,bench_activity_end_ns,10036.4
regnitz_rrg_1_1,bench_activity_start_ns,4912.3
regnitz_rrg_1_1,bench_cycles_per_output,2
regnitz_rrg_1_1,cell_area_um2,9862.55
regnitz_rrg_1_1,core_area_um2,25761.6
regnitz_rrg_1_1,die_area_um2,28695.3
regnitz_rrg_1_1,excepted_endpoints,302
regnitz_rrg_1_1,exceptions,12
regnitz_rrg_1_1,hold_slack_ns,0.007343
regnitz_rrg_1_1,max_delays_ns,0.8333
regnitz_rrg_1_1,period_ns,0.8333
regnitz_rrg_1_1,power_mw,74.0824
regnitz_rrg_1_1,setup_slack_ns,0.038213
regnitz_rrg_1_1,synth_cells,53351
regnitz_rrg_1_1,timed_endpoints,53614
regnitz_rrg_1_1,wire_length_um,417003
regnitz_rrg_1_3_1,bench_activity_end_ns,10036.4
regnitz_rrg_1_3_1,bench_activity_start_ns,4912.3
regnitz_rrg_1_3_1,bench_cycles_per_output,2
regnitz_rrg_1_3_1,cell_area_um2,10033
regnitz_rrg_1_3_1,core_area_um2,25761.6
regnitz_rrg_1_3_1,die_area_um2,28695.3
regnitz_rrg_1_3_1,excepted_endpoints,322
regnitz_rrg_1_3_1,exceptions,12
regnitz_rrg_1_3_1,hold_slack_ns,0.005551
regnitz_rrg_1_3_1,max_delays_ns,0.7692
regnitz_rrg_1_3_1,period_ns,0.8333
regnitz_rrg_1_3_1,power_mw,56.0223
regnitz_rrg_1_3_1,setup_slack_ns,0.084913
regnitz_rrg_1_3_1,synth_cells,53936
regnitz_rrg_1_3_1,timed_endpoints,53678
regnitz_rrg_1_3_1,wire_length_um,454372
regnitz_rrg_quad,bench_activity_end_ns,17187.1
regnitz_rrg_quad,bench_activity_start_ns,12063
regnitz_rrg_quad,bench_cycles_per_output,2
regnitz_rrg_quad,cell_area_um2,442.488
regnitz_rrg_quad,core_area_um2,153452
regnitz_rrg_quad,die_area_um2,157287
regnitz_rrg_quad,excepted_endpoints,37
regnitz_rrg_quad,exceptions,11
regnitz_rrg_quad,hold_slack_ns,0.010398
regnitz_rrg_quad,max_delays_ns,0.7692
regnitz_rrg_quad,period_ns,0.8333
regnitz_rrg_quad,power_mw,216.698
regnitz_rrg_quad,setup_slack_ns,0.075202
regnitz_rrg_quad,synth_cells,909
regnitz_rrg_quad,timed_endpoints,2374
regnitz_rrg_quad,wire_length_um,132081
regnitz_rrg_quad_1300,bench_activity_end_ns,16661.3
regnitz_rrg_quad_1300,bench_activity_start_ns,11930.4
regnitz_rrg_quad_1300,bench_cycles_per_output,2
regnitz_rrg_quad_1300,cell_area_um2,442.488
regnitz_rrg_quad_1300,core_area_um2,153452
regnitz_rrg_quad_1300,die_area_um2,157287
regnitz_rrg_quad_1300,excepted_endpoints,37
regnitz_rrg_quad_1300,exceptions,11
regnitz_rrg_quad_1300,hold_slack_ns,0.010398
regnitz_rrg_quad_1300,max_delays_ns,0.7692
regnitz_rrg_quad_1300,period_ns,0.7692
regnitz_rrg_quad_1300,power_mw,221.574
regnitz_rrg_quad_1300,setup_slack_ns,0.011102
regnitz_rrg_quad_1300,synth_cells,909
regnitz_rrg_quad_1300,timed_endpoints,2374
regnitz_rrg_quad_1300,wire_length_um,132081
regnitz_rrg_t,bench_activity_end_ns,10036.4
regnitz_rrg_t,bench_activity_start_ns,4912.3
regnitz_rrg_t,bench_cycles_per_output,2
regnitz_rrg_t,cell_area_um2,10180.5
regnitz_rrg_t,core_area_um2,26202
regnitz_rrg_t,die_area_um2,29160
regnitz_rrg_t,excepted_endpoints,302
regnitz_rrg_t,exceptions,12
regnitz_rrg_t,hold_slack_ns,0.008702
regnitz_rrg_t,max_delays_ns,0.7692
regnitz_rrg_t,period_ns,0.8333
regnitz_rrg_t,power_mw,53.8201
regnitz_rrg_t,setup_slack_ns,0.085509
regnitz_rrg_t,synth_cells,54512
regnitz_rrg_t,timed_endpoints,54226
regnitz_rrg_t,wire_length_um,420447
regnitz_rrg_t_1300,bench_activity_end_ns,9510.3
regnitz_rrg_t_1300,bench_activity_start_ns,4779.4
regnitz_rrg_t_1300,bench_cycles_per_output,2
regnitz_rrg_t_1300,cell_area_um2,10180.5
regnitz_rrg_t_1300,core_area_um2,26202
regnitz_rrg_t_1300,die_area_um2,29160
regnitz_rrg_t_1300,excepted_endpoints,302
regnitz_rrg_t_1300,exceptions,12
regnitz_rrg_t_1300,hold_slack_ns,0.008702
regnitz_rrg_t_1300,max_delays_ns,0.7692
regnitz_rrg_t_1300,period_ns,0.7692
regnitz_rrg_t_1300,power_mw,55.0122
regnitz_rrg_t_1300,setup_slack_ns,0.021409
regnitz_rrg_t_1300,synth_cells,54512
regnitz_rrg_t_1300,timed_endpoints,54226
regnitz_rrg_t_1300,wire_length_um,420447
