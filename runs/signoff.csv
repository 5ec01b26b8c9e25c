name,figure,value
eudora_sch,bench_accept_to_dispatch_cycles,10
eudora_sch,bench_release_loaded_cycles,22
eudora_sch,bench_release_traffic_dispatches,1000
eudora_sch,bench_release_worst_cycles,8
eudora_sch,bench_sustained_cycles,8000
eudora_sch,bench_sustained_dispatches,2000
eudora_sch,bench_sustained_inserts,2000
eudora_sch,cell_area_um2,9003.18
eudora_sch,core_area_um2,29859.8
eudora_sch,die_area_um2,31744.7
eudora_sch,excepted_endpoints,294
eudora_sch,exceptions,20
eudora_sch,hold_slack_ns,0.008899
eudora_sch,max_delays_ns,13.75
eudora_sch,period_ns,1.25
eudora_sch,power_mw,94.8223
eudora_sch,setup_slack_ns,0.025311
eudora_sch,sustained_cycles_per_dispatch,4
eudora_sch,sustained_cycles_per_insert,4
eudora_sch,synth_cells,56431
eudora_sch,timed_endpoints,43172
eudora_sch,wire_length_um,475424
eudora_sch_eco,bench_accept_to_dispatch_cycles,10
eudora_sch_eco,bench_release_loaded_cycles,22
eudora_sch_eco,bench_release_traffic_dispatches,1000
eudora_sch_eco,bench_release_worst_cycles,8
eudora_sch_eco,bench_sustained_cycles,8000
eudora_sch_eco,bench_sustained_dispatches,2000
eudora_sch_eco,bench_sustained_inserts,2000
eudora_sch_eco,cell_area_um2,9267.19
eudora_sch_eco,core_area_um2,29859.8
eudora_sch_eco,die_area_um2,31744.7
eudora_sch_eco,excepted_endpoints,294
eudora_sch_eco,exceptions,20
eudora_sch_eco,hold_slack_ns,0.008898
eudora_sch_eco,max_delays_ns,13.75
eudora_sch_eco,period_ns,1.25
eudora_sch_eco,power_mw,95.3214
eudora_sch_eco,setup_slack_ns,0.014759
eudora_sch_eco,sustained_cycles_per_dispatch,4
eudora_sch_eco,sustained_cycles_per_insert,4
eudora_sch_eco,synth_cells,57386
eudora_sch_eco,timed_endpoints,43780
eudora_sch_eco,wire_length_um,496530
