name,figure,value
maluku_vtlb,bench_cycles,3322
maluku_vtlb,bench_hit_latency_cycles,8
maluku_vtlb,bench_hit_translations_per_cycle,4
maluku_vtlb,cell_area_um2,9642.72
maluku_vtlb,core_area_um2,24733.7
maluku_vtlb,die_area_um2,26336.4
maluku_vtlb,excepted_endpoints,372
maluku_vtlb,exceptions,20
maluku_vtlb,hold_slack_ns,0.009846
maluku_vtlb,max_delays_ns,1.111
maluku_vtlb,period_ns,1.111
maluku_vtlb,power_mw,69.9035
maluku_vtlb,setup_slack_ns,0.06382
maluku_vtlb,synth_cells,52225
maluku_vtlb,timed_endpoints,53640
maluku_vtlb,wire_length_um,438297
maluku_vtlb_2k,bench_capacity_hit_fraction,1
maluku_vtlb_2k,bench_cycles,3457
maluku_vtlb_2k,bench_hit_latency_cycles,8
maluku_vtlb_2k,bench_hit_translations_per_cycle,4
maluku_vtlb_2k,cell_area_um2,10319.2
maluku_vtlb_2k,core_area_um2,30961.4
maluku_vtlb_2k,die_area_um2,32579.2
maluku_vtlb_2k,excepted_endpoints,372
maluku_vtlb_2k,exceptions,20
maluku_vtlb_2k,hold_slack_ns,0.006988
maluku_vtlb_2k,max_delays_ns,1.111
maluku_vtlb_2k,period_ns,1.111
maluku_vtlb_2k,setup_slack_ns,0.076822
maluku_vtlb_2k,synth_cells,56814
maluku_vtlb_2k,timed_endpoints,55808
maluku_vtlb_2k,wire_length_um,561627
maluku_vtlb_b,bench_cycles,3322
maluku_vtlb_b,bench_hit_latency_cycles,8
maluku_vtlb_b,bench_hit_translations_per_cycle,4
maluku_vtlb_b,cell_area_um2,9654.5
maluku_vtlb_b,core_area_um2,24733.7
maluku_vtlb_b,die_area_um2,26336.4
maluku_vtlb_b,eco_instances,108
maluku_vtlb_b,excepted_endpoints,372
maluku_vtlb_b,exceptions,20
maluku_vtlb_b,hold_slack_ns,0.009847
maluku_vtlb_b,max_delays_ns,1.111
maluku_vtlb_b,period_ns,1.111
maluku_vtlb_b,power_mw,69.9198
maluku_vtlb_b,setup_slack_ns,0.06379
maluku_vtlb_b,synth_cells,52681
maluku_vtlb_b,timed_endpoints,53676
maluku_vtlb_b,wire_length_um,442316
maluku_vtlb_b1,bench_cycles,3322
maluku_vtlb_b1,bench_hit_latency_cycles,8
maluku_vtlb_b1,bench_hit_translations_per_cycle,4
maluku_vtlb_b1,cell_area_um2,9654.5
maluku_vtlb_b1,core_area_um2,24733.7
maluku_vtlb_b1,die_area_um2,26336.4
maluku_vtlb_b1,excepted_endpoints,372
maluku_vtlb_b1,exceptions,20
maluku_vtlb_b1,hold_slack_ns,0.009841
maluku_vtlb_b1,max_delays_ns,1.111
maluku_vtlb_b1,period_ns,1.111
maluku_vtlb_b1,power_mw,69.923
maluku_vtlb_b1,setup_slack_ns,0.060799
maluku_vtlb_b1,synth_cells,52112
maluku_vtlb_b1,timed_endpoints,53696
maluku_vtlb_b1,wire_length_um,445790
maluku_vtlb_dense,bench_cycles,3322
maluku_vtlb_dense,bench_hit_latency_cycles,8
maluku_vtlb_dense,bench_hit_translations_per_cycle,4
maluku_vtlb_dense,cell_area_um2,9625.82
maluku_vtlb_dense,core_area_um2,20178
maluku_vtlb_dense,die_area_um2,21580.7
maluku_vtlb_dense,excepted_endpoints,372
maluku_vtlb_dense,exceptions,20
maluku_vtlb_dense,hold_slack_ns,0.008887
maluku_vtlb_dense,max_delays_ns,1.111
maluku_vtlb_dense,period_ns,1.111
maluku_vtlb_dense,power_mw,69.6393
maluku_vtlb_dense,setup_slack_ns,0.064266
maluku_vtlb_dense,synth_cells,52112
maluku_vtlb_dense,timed_endpoints,53704
maluku_vtlb_dense,wire_length_um,418033
maluku_vtlb_fast,bench_cycles,3391
maluku_vtlb_fast,bench_hit_latency_cycles,8
maluku_vtlb_fast,bench_hit_translations_per_cycle,4
maluku_vtlb_fast,cell_area_um2,9720.44
maluku_vtlb_fast,core_area_um2,24733.7
maluku_vtlb_fast,die_area_um2,26336.4
maluku_vtlb_fast,excepted_endpoints,372
maluku_vtlb_fast,exceptions,20
maluku_vtlb_fast,hold_slack_ns,0.009512
maluku_vtlb_fast,max_delays_ns,2.111
maluku_vtlb_fast,period_ns,1
maluku_vtlb_fast,power_mw,77.6973
maluku_vtlb_fast,setup_slack_ns,0.047675
maluku_vtlb_fast,synth_cells,52729
maluku_vtlb_fast,timed_endpoints,53680
maluku_vtlb_fast,wire_length_um,444320
