name,figure,value
maluku_vtlb,bench_cycles,3322
maluku_vtlb,bench_hit_latency_cycles,8
maluku_vtlb,bench_hit_translations_per_cycle,4
maluku_vtlb,cell_area_um2,9515.94
maluku_vtlb,core_area_um2,24733.7
maluku_vtlb,die_area_um2,26336.4
maluku_vtlb,excepted_endpoints,372
maluku_vtlb,exceptions,20
maluku_vtlb,hold_slack_ns,0.009569
maluku_vtlb,max_delays_ns,1.111
maluku_vtlb,period_ns,1.111
maluku_vtlb,power_mw,69.6414
maluku_vtlb,setup_slack_ns,0.048164
maluku_vtlb,synth_cells,52224
maluku_vtlb,timed_endpoints,53516
maluku_vtlb,wire_length_um,448690
maluku_vtlb_b,bench_cycles,3322
maluku_vtlb_b,bench_hit_latency_cycles,8
maluku_vtlb_b,bench_hit_translations_per_cycle,4
maluku_vtlb_b,cell_area_um2,9527.72
maluku_vtlb_b,core_area_um2,24733.7
maluku_vtlb_b,die_area_um2,26336.4
maluku_vtlb_b,eco_instances,108
maluku_vtlb_b,excepted_endpoints,372
maluku_vtlb_b,exceptions,20
maluku_vtlb_b,hold_slack_ns,0.010079
maluku_vtlb_b,max_delays_ns,1.111
maluku_vtlb_b,period_ns,1.111
maluku_vtlb_b,power_mw,69.6593
maluku_vtlb_b,setup_slack_ns,0.04802
maluku_vtlb_b,synth_cells,52470
maluku_vtlb_b,timed_endpoints,53552
maluku_vtlb_b,wire_length_um,452788
