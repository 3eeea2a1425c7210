grade,clock_period_ns,simulated_period_ns,measurement,bench_run,window_ns,corner,parasitics,standard_cells_mw,clock_tree_mw,srams_mw,block_mw,share_of_full_load_pct,limit_pct,result,block_limit_mw,block_result
1.2 GHz,0.8333,0.834,full load,workload,4912.3-10036.4,"TT, 0.7 V, 25 C",extracted,41.424,10.295,25.757,67.181,100.0,,,84.0,pass
1.2 GHz,0.8333,0.834,idle,idle,2307.7-5643.7,"TT, 0.7 V, 25 C",extracted,4.020,1.612,1.289,5.309,9.7,12,pass,7.0,pass
1.2 GHz,0.8333,0.834,partial load,partial,2071.7-6341.7,"TT, 0.7 V, 25 C",extracted,13.974,4.027,7.425,21.400,33.7,40,pass,32.0,pass
