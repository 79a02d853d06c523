name,figure,value
maluku_vtlb,bench_cycles,3322
maluku_vtlb,bench_hit_latency_cycles,8
maluku_vtlb,bench_hit_translations_per_cycle,4
maluku_vtlb,cell_area_um2,9660.45
maluku_vtlb,core_area_um2,24733.7
maluku_vtlb,die_area_um2,26336.4
maluku_vtlb,excepted_endpoints,372
maluku_vtlb,exceptions,20
maluku_vtlb,hold_slack_ns,0.006912
maluku_vtlb,max_delays_ns,1.111
maluku_vtlb,period_ns,1.111
maluku_vtlb,power_mw,69.7941
maluku_vtlb,setup_slack_ns,0.065068
maluku_vtlb,synth_cells,52225
maluku_vtlb,timed_endpoints,53640
maluku_vtlb,wire_length_um,438940
maluku_vtlb_b,bench_cycles,3322
maluku_vtlb_b,bench_hit_latency_cycles,8
maluku_vtlb_b,bench_hit_translations_per_cycle,4
maluku_vtlb_b,cell_area_um2,9672.23
maluku_vtlb_b,core_area_um2,24733.7
maluku_vtlb_b,die_area_um2,26336.4
maluku_vtlb_b,eco_instances,108
maluku_vtlb_b,excepted_endpoints,372
maluku_vtlb_b,exceptions,20
maluku_vtlb_b,hold_slack_ns,0.006912
maluku_vtlb_b,max_delays_ns,1.111
maluku_vtlb_b,period_ns,1.111
maluku_vtlb_b,power_mw,69.8105
maluku_vtlb_b,setup_slack_ns,0.055352
maluku_vtlb_b,synth_cells,52681
maluku_vtlb_b,timed_endpoints,53676
maluku_vtlb_b,wire_length_um,442981
maluku_vtlb_b1,bench_cycles,3322
maluku_vtlb_b1,bench_hit_latency_cycles,8
maluku_vtlb_b1,bench_hit_translations_per_cycle,4
maluku_vtlb_b1,cell_area_um2,9672.23
maluku_vtlb_b1,core_area_um2,24733.7
maluku_vtlb_b1,die_area_um2,26336.4
maluku_vtlb_b1,excepted_endpoints,372
maluku_vtlb_b1,exceptions,20
maluku_vtlb_b1,hold_slack_ns,0.006912
maluku_vtlb_b1,max_delays_ns,1.111
maluku_vtlb_b1,period_ns,1.111
maluku_vtlb_b1,power_mw,69.8136
maluku_vtlb_b1,setup_slack_ns,0.047887
maluku_vtlb_b1,synth_cells,52112
maluku_vtlb_b1,timed_endpoints,53696
maluku_vtlb_b1,wire_length_um,446504
maluku_vtlb_fast,bench_cycles,3391
maluku_vtlb_fast,bench_hit_latency_cycles,8
maluku_vtlb_fast,bench_hit_translations_per_cycle,4
maluku_vtlb_fast,cell_area_um2,9723.82
maluku_vtlb_fast,core_area_um2,24733.7
maluku_vtlb_fast,die_area_um2,26336.4
maluku_vtlb_fast,excepted_endpoints,372
maluku_vtlb_fast,exceptions,20
maluku_vtlb_fast,hold_slack_ns,0.008817
maluku_vtlb_fast,max_delays_ns,2.111
maluku_vtlb_fast,period_ns,1
maluku_vtlb_fast,power_mw,77.6044
maluku_vtlb_fast,setup_slack_ns,0.040129
maluku_vtlb_fast,synth_cells,52729
maluku_vtlb_fast,timed_endpoints,53668
maluku_vtlb_fast,wire_length_um,444543
