name,figure,value
rance_rwe,bench_close_to_egress_cycles,19
rance_rwe,bench_egress_beats_per_cycle,1
rance_rwe,bench_idle_end_ns,9319
rance_rwe,bench_idle_start_ns,6489
rance_rwe,bench_ingress_beats_per_cycle,1
rance_rwe,bench_load_end_ns,6116
rance_rwe,bench_load_start_ns,94
rance_rwe,bench_releases_per_cycle,1
rance_rwe,bench_retirements_per_cycle,1
rance_rwe,bench_spread_ingress_beats_per_cycle,0.919
rance_rwe,cell_area_um2,12281.6
rance_rwe,core_area_um2,43020.6
rance_rwe,die_area_um2,44939.1
rance_rwe,excepted_endpoints,84
rance_rwe,exceptions,14
rance_rwe,hold_slack_ns,0.002424
rance_rwe,max_delays_ns,10.9434
rance_rwe,period_ns,0.943396
rance_rwe,power_mw,168.697
rance_rwe,setup_slack_ns,0.089971
rance_rwe,synth_cells,63656
rance_rwe,timed_endpoints,87606
rance_rwe,wire_length_um,674134
rance_rwe_eco,bench_close_to_egress_cycles,19
rance_rwe_eco,bench_egress_beats_per_cycle,1
rance_rwe_eco,bench_idle_end_ns,9319
rance_rwe_eco,bench_idle_start_ns,6489
rance_rwe_eco,bench_ingress_beats_per_cycle,1
rance_rwe_eco,bench_load_end_ns,6116
rance_rwe_eco,bench_load_start_ns,94
rance_rwe_eco,bench_releases_per_cycle,1
rance_rwe_eco,bench_retirements_per_cycle,1
rance_rwe_eco,bench_spread_ingress_beats_per_cycle,0.919
rance_rwe_eco,cell_area_um2,12914.6
rance_rwe_eco,core_area_um2,43020.6
rance_rwe_eco,die_area_um2,44939.1
rance_rwe_eco,excepted_endpoints,84
rance_rwe_eco,exceptions,14
rance_rwe_eco,hold_slack_ns,0.00987
rance_rwe_eco,max_delays_ns,10.9434
rance_rwe_eco,period_ns,0.943396
rance_rwe_eco,power_mw,169.404
rance_rwe_eco,setup_slack_ns,0.033504
rance_rwe_eco,synth_cells,63656
rance_rwe_eco,timed_endpoints,87606
rance_rwe_eco,wire_length_um,685900
rance_rwe_qp96,bench_close_to_egress_cycles,19
rance_rwe_qp96,bench_egress_beats_per_cycle,1
rance_rwe_qp96,bench_idle_end_ns,9325
rance_rwe_qp96,bench_idle_start_ns,6494
rance_rwe_qp96,bench_ingress_beats_per_cycle,1
rance_rwe_qp96,bench_load_end_ns,6154
rance_rwe_qp96,bench_load_start_ns,126
rance_rwe_qp96,bench_releases_per_cycle,1
rance_rwe_qp96,bench_retirements_per_cycle,1
rance_rwe_qp96,bench_spread_ingress_beats_per_cycle,1
rance_rwe_qp96,cell_area_um2,15897.2
rance_rwe_qp96,core_area_um2,53826.1
rance_rwe_qp96,die_area_um2,55970.4
rance_rwe_qp96,excepted_endpoints,84
rance_rwe_qp96,exceptions,14
rance_rwe_qp96,hold_slack_ns,0.007354
rance_rwe_qp96,max_delays_ns,10.9434
rance_rwe_qp96,period_ns,0.943396
rance_rwe_qp96,power_mw,191.759
rance_rwe_qp96,setup_slack_ns,0.049608
rance_rwe_qp96,synth_cells,87469
rance_rwe_qp96,timed_endpoints,106364
rance_rwe_qp96,wire_length_um,894991
