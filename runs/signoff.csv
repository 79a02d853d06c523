name,figure,value
maluku_vtlb,bench_cycles,3322
maluku_vtlb,bench_hit_latency_cycles,8
maluku_vtlb,bench_hit_translations_per_cycle,4
maluku_vtlb,cell_area_um2,9508.3
maluku_vtlb,core_area_um2,24733.7
maluku_vtlb,die_area_um2,26336.4
maluku_vtlb,excepted_endpoints,372
maluku_vtlb,exceptions,20
maluku_vtlb,hold_slack_ns,0.009713
maluku_vtlb,max_delays_ns,1.111
maluku_vtlb,period_ns,1.111
maluku_vtlb,power_mw,69.8887
maluku_vtlb,setup_slack_ns,0.060058
maluku_vtlb,synth_cells,52224
maluku_vtlb,timed_endpoints,53516
maluku_vtlb,wire_length_um,450109
