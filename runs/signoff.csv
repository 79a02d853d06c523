name,figure,value
maluku_vtlb,bench_cycles,3322
maluku_vtlb,bench_hit_latency_cycles,8
maluku_vtlb,bench_hit_translations_per_cycle,4
maluku_vtlb,cell_area_um2,9617.78
maluku_vtlb,core_area_um2,24733.7
maluku_vtlb,die_area_um2,26336.4
maluku_vtlb,excepted_endpoints,39530
maluku_vtlb,exceptions,21
maluku_vtlb,hold_slack_ns,0.009238
maluku_vtlb,max_delays_ns,11.111
maluku_vtlb,period_ns,1.111
maluku_vtlb,power_mw,69.9245
maluku_vtlb,setup_slack_ns,0.09698
maluku_vtlb,synth_cells,52093
maluku_vtlb,timed_endpoints,66702
maluku_vtlb,wire_length_um,446524
maluku_vtlb_2k,bench_capacity_hit_fraction,1
maluku_vtlb_2k,bench_cycles,3457
maluku_vtlb_2k,bench_hit_latency_cycles,8
maluku_vtlb_2k,bench_hit_translations_per_cycle,4
maluku_vtlb_2k,cell_area_um2,10288.3
maluku_vtlb_2k,core_area_um2,30961.4
maluku_vtlb_2k,die_area_um2,32579.2
maluku_vtlb_2k,excepted_endpoints,41147
maluku_vtlb_2k,exceptions,21
maluku_vtlb_2k,hold_slack_ns,0.010191
maluku_vtlb_2k,max_delays_ns,11.111
maluku_vtlb_2k,period_ns,1.111
maluku_vtlb_2k,power_mw,86.505
maluku_vtlb_2k,setup_slack_ns,0.152953
maluku_vtlb_2k,synth_cells,56771
maluku_vtlb_2k,timed_endpoints,69409
maluku_vtlb_2k,wire_length_um,561746
maluku_vtlb_b,bench_cycles,3322
maluku_vtlb_b,bench_hit_latency_cycles,8
maluku_vtlb_b,bench_hit_translations_per_cycle,4
maluku_vtlb_b,cell_area_um2,9629.57
maluku_vtlb_b,core_area_um2,24733.7
maluku_vtlb_b,die_area_um2,26336.4
maluku_vtlb_b,eco_instances,108
maluku_vtlb_b,excepted_endpoints,39557
maluku_vtlb_b,exceptions,21
maluku_vtlb_b,hold_slack_ns,0.009215
maluku_vtlb_b,max_delays_ns,11.111
maluku_vtlb_b,period_ns,1.111
maluku_vtlb_b,power_mw,69.9412
maluku_vtlb_b,setup_slack_ns,0.097052
maluku_vtlb_b,synth_cells,52235
maluku_vtlb_b,timed_endpoints,66747
maluku_vtlb_b,wire_length_um,450552
maluku_vtlb_b1,bench_cycles,3322
maluku_vtlb_b1,bench_hit_latency_cycles,8
maluku_vtlb_b1,bench_hit_translations_per_cycle,4
maluku_vtlb_b1,cell_area_um2,9629.57
maluku_vtlb_b1,core_area_um2,24733.7
maluku_vtlb_b1,die_area_um2,26336.4
maluku_vtlb_b1,excepted_endpoints,39557
maluku_vtlb_b1,exceptions,21
maluku_vtlb_b1,hold_slack_ns,0.009202
maluku_vtlb_b1,max_delays_ns,11.111
maluku_vtlb_b1,period_ns,1.111
maluku_vtlb_b1,power_mw,69.9458
maluku_vtlb_b1,setup_slack_ns,0.070441
maluku_vtlb_b1,synth_cells,52435
maluku_vtlb_b1,timed_endpoints,66767
maluku_vtlb_b1,wire_length_um,454219
maluku_vtlb_dense,bench_cycles,3322
maluku_vtlb_dense,bench_hit_latency_cycles,8
maluku_vtlb_dense,bench_hit_translations_per_cycle,4
maluku_vtlb_dense,cell_area_um2,9660.26
maluku_vtlb_dense,core_area_um2,20178
maluku_vtlb_dense,die_area_um2,21580.7
maluku_vtlb_dense,excepted_endpoints,39563
maluku_vtlb_dense,exceptions,21
maluku_vtlb_dense,hold_slack_ns,0.006844
maluku_vtlb_dense,max_delays_ns,11.111
maluku_vtlb_dense,period_ns,1.111
maluku_vtlb_dense,power_mw,69.9638
maluku_vtlb_dense,setup_slack_ns,0.054944
maluku_vtlb_dense,synth_cells,52435
maluku_vtlb_dense,timed_endpoints,66773
maluku_vtlb_dense,wire_length_um,423134
maluku_vtlb_fast,bench_cycles,3391
maluku_vtlb_fast,bench_hit_latency_cycles,8
maluku_vtlb_fast,bench_hit_translations_per_cycle,4
maluku_vtlb_fast,cell_area_um2,9633.2
maluku_vtlb_fast,core_area_um2,24733.7
maluku_vtlb_fast,die_area_um2,26336.4
maluku_vtlb_fast,excepted_endpoints,39557
maluku_vtlb_fast,exceptions,21
maluku_vtlb_fast,hold_slack_ns,0.010062
maluku_vtlb_fast,max_delays_ns,12.111
maluku_vtlb_fast,period_ns,1
maluku_vtlb_fast,power_mw,77.567
maluku_vtlb_fast,setup_slack_ns,0.048105
maluku_vtlb_fast,synth_cells,52521
maluku_vtlb_fast,timed_endpoints,66747
maluku_vtlb_fast,wire_length_um,447734
