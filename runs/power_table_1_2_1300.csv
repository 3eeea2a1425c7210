grade,clock_period_ns,simulated_period_ns,measurement,bench_run,window_ns,corner,parasitics,standard_cells_mw,clock_tree_mw,srams_mw,block_mw,share_of_full_load_pct,limit_pct,result,block_limit_mw,block_result
1.3 GHz,0.7692,0.770,full load,workload,4779.4-9510.3,"TT, 0.7 V, 25 C",extracted,44.867,11.151,27.796,72.662,100.0,,,84.0,pass
1.3 GHz,0.7692,0.770,idle,idle,2300.8-5380.8,"TT, 0.7 V, 25 C",extracted,4.346,1.745,1.289,5.635,9.7,12,pass,7.0,pass
1.3 GHz,0.7692,0.770,partial load,partial,2027.4-5969.8,"TT, 0.7 V, 25 C",extracted,15.129,4.360,7.937,23.066,33.7,40,pass,32.0,pass
