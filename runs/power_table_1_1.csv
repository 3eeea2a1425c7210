measurement,bench_run,window_ns,corner,parasitics,standard_cells_mw,clock_tree_mw,srams_mw,block_mw,share_of_full_load_pct,limit_pct,result
full load,workload,4912.3-10036.4,"TT, 0.7 V, 25 C",extracted,41.951,10.824,45.520,87.471,100.0,,
idle,idle,2307.7-5643.7,"TT, 0.7 V, 25 C",extracted,4.226,1.824,17.430,21.656,10.1,12,pass
partial load,partial,2071.7-6341.7,"TT, 0.7 V, 25 C",extracted,14.304,4.360,27.384,41.688,34.1,40,pass
