name,figure,value
rance_rwe,bench_close_to_egress_cycles,18
rance_rwe,bench_egress_beats_per_cycle,1
rance_rwe,bench_idle_end_ns,9644
rance_rwe,bench_idle_start_ns,6814
rance_rwe,bench_ingress_beats_per_cycle,0.959
rance_rwe,bench_load_end_ns,6374
rance_rwe,bench_load_start_ns,92
rance_rwe,bench_releases_per_cycle,1
rance_rwe,bench_retirements_per_cycle,1
rance_rwe,cell_area_um2,12927.9
rance_rwe,core_area_um2,43020.6
rance_rwe,die_area_um2,44939.1
rance_rwe,excepted_endpoints,116
rance_rwe,exceptions,14
rance_rwe,hold_slack_ns,0.007063
rance_rwe,max_delays_ns,0.943396
rance_rwe,period_ns,0.943396
rance_rwe,power_mw,168.337
rance_rwe,setup_slack_ns,0.063644
rance_rwe,synth_cells,63341
rance_rwe,timed_endpoints,87372
rance_rwe,wire_length_um,642146
