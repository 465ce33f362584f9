name,figure,value
isere_spp-base,bench_accesses_per_cycle,0.5
isere_spp-base,bench_evaluations_per_access,2
isere_spp-base,bench_window_end_ns,4812.2
isere_spp-base,bench_window_start_ns,2070.7
isere_spp-base,cell_area_um2,6300.38
isere_spp-base,core_area_um2,19467.3
isere_spp-base,die_area_um2,20087.2
isere_spp-base,excepted_endpoints,0
isere_spp-base,exceptions,2
isere_spp-base,hold_slack_ns,-0.067935
isere_spp-base,period_ns,0.909
isere_spp-base,setup_slack_ns,-0.335445
isere_spp-base,synth_cells,34423
isere_spp-base,timed_endpoints,32354
isere_spp-base,wire_length_um,462335
isere_spp-base-eco,bench_accesses_per_cycle,0.5
isere_spp-base-eco,bench_evaluations_per_access,2
isere_spp-base-eco,bench_window_end_ns,4812.2
isere_spp-base-eco,bench_window_start_ns,2070.7
isere_spp-base-eco,cell_area_um2,6440.18
isere_spp-base-eco,core_area_um2,19485.8
isere_spp-base-eco,die_area_um2,20106
isere_spp-base-eco,excepted_endpoints,0
isere_spp-base-eco,exceptions,2
isere_spp-base-eco,hold_slack_ns,0.008263
isere_spp-base-eco,period_ns,0.909
isere_spp-base-eco,power_mw,107.625
isere_spp-base-eco,setup_slack_ns,0.018415
isere_spp-base-eco,synth_cells,34639
isere_spp-base-eco,timed_endpoints,32354
isere_spp-base-eco,wire_length_um,464616
isere_spp_strip-strip-eco,bench_accesses_per_cycle,0.5
isere_spp_strip-strip-eco,bench_evaluations_per_access,2
isere_spp_strip-strip-eco,bench_window_end_ns,4812.2
isere_spp_strip-strip-eco,bench_window_start_ns,2070.7
isere_spp_strip-strip-eco,cell_area_um2,6341.53
isere_spp_strip-strip-eco,core_area_um2,18446
isere_spp_strip-strip-eco,die_area_um2,19046.4
isere_spp_strip-strip-eco,excepted_endpoints,0
isere_spp_strip-strip-eco,exceptions,2
isere_spp_strip-strip-eco,hold_slack_ns,-0.046799
isere_spp_strip-strip-eco,period_ns,0.909
isere_spp_strip-strip-eco,power_mw,107.645
isere_spp_strip-strip-eco,setup_slack_ns,-0.146973
isere_spp_strip-strip-eco,synth_cells,34639
isere_spp_strip-strip-eco,timed_endpoints,32354
isere_spp_strip-strip-eco,wire_length_um,485973
